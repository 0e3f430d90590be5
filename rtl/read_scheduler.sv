module read_scheduler
  import barbtail_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic frame_start,
  input  logic [5:0] frame_number,
  input  logic [10:0] frame_rows,
  input  logic [14:0] depth_near,
  input  logic [14:0] depth_far,
  input  logic [10:0] rows_written,
  output logic [10:0] read_row,
  output logic [1:0] sch_req,
  output logic [1:0][8:0] sch_addr,
  input  logic [1:0] sch_grant,
  input  logic [1:0][63:0] bank_rdata,
  output logic win_valid,
  input  logic win_ready,
  output win_point_t win_point
);

  function automatic logic [2:0] slot_plus(input logic [2:0] slot, input logic [1:0] step);
    logic [3:0] sum;
    sum = {1'b0, slot} + {2'b00, step};
    return (sum >= 4'(RING_SLOTS)) ? 3'(sum - 4'(RING_SLOTS)) : sum[2:0];
  endfunction

  function automatic logic [2:0] slot_minus(input logic [2:0] slot, input logic [1:0] step);
    return ({1'b0, slot} < {2'b00, step}) ? 3'({1'b0, slot} + 4'(RING_SLOTS) - {2'b00, step}) : slot - {1'b0, step};
  endfunction

  // word and entry of column 3*word + field + offset
  function automatic logic [8:0] column_place(input logic [6:0] word, input logic [1:0] field,
                                              input logic signed [3:0] offset);
    logic signed [4:0] sum;
    sum = $signed({3'b000, field}) + 5'(offset);
    if (sum < -5'sd3) begin
      return {word - 7'd2, 2'(sum + 5'sd6)};
    end else if (sum < 5'sd0) begin
      return {word - 7'd1, 2'(sum + 5'sd3)};
    end else if (sum < 5'sd3) begin
      return {word, sum[1:0]};
    end
    return {word + 7'd1, 2'(sum - 5'sd3)};
  endfunction

  function automatic logic all_reach(input logic [20:0] reach, input logic [4:0] first, input logic [4:0] last);
    logic result;
    result = 1'b1;
    for (int i = 0; i < 21; i++) begin
      if ((5'(i) >= first) && (5'(i) <= last) && !reach[i]) begin
        result = 1'b0;
      end
    end
    return result;
  endfunction

  // depth probe
  logic [1:0][62:0] probe_rdata;
  logic [1:0] probe_req;
  logic [1:0][2:0] probe_slot;
  logic [1:0][6:0] probe_word;
  logic [1:0] probe_taken;
  logic [1:0] probe_return;
  logic point_valid;
  logic point_ready;
  logic [7:0] point_o;
  logic [9:0] point_y;
  logic point_reading;
  logic [14:0] point_depth;
  logic [1:0] point_r;
  logic [6:0] point_word;
  logic [1:0] point_field;
  logic [3:0] point_group;
  logic [4:0] point_position;
  logic [2:0] point_half_tag;
  logic [2:0] point_half_slot;
  logic advance;
  logic [1:0] head_r;
  logic window_aligned;
  logic [7:0][20:0] head_own;

  assign probe_rdata[0] = bank_rdata[0][62:0];
  assign probe_rdata[1] = bank_rdata[1][62:0];

  depth_probe u_depth_probe (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .frame_start(frame_start),
    .frame_rows(frame_rows),
    .depth_near(depth_near),
    .depth_far(depth_far),
    .rows_written(rows_written),
    .read_req(probe_req),
    .read_slot(probe_slot),
    .read_word(probe_word),
    .read_taken(probe_taken),
    .read_return(probe_return),
    .bank_rdata(probe_rdata),
    .point_valid(point_valid),
    .point_ready(point_ready),
    .point_o(point_o),
    .point_y(point_y),
    .point_reading(point_reading),
    .point_depth(point_depth),
    .point_r(point_r),
    .point_word(point_word),
    .point_field(point_field),
    .point_group(point_group),
    .point_position(point_position),
    .point_half_tag(point_half_tag),
    .point_half_slot(point_half_slot),
    .advance(advance),
    .head_r(head_r),
    .window_aligned(window_aligned),
    .head_own(head_own)
  );

  // window setup of the offered point, rows y-r-1 and y+r as half-row steps from row y
  logic setup_normal;
  logic setup_low_bank;
  logic setup_low_valid;
  logic setup_left_valid;
  logic [1:0] step_low;
  logic [1:0] step_high;
  logic [2:0] tag_low;
  logic [2:0] tag_high;
  logic [2:0] slot_low;
  logic [2:0] slot_high;
  logic signed [3:0] radius_signed;
  logic [3:0][6:0] setup_word;
  logic [3:0][1:0] setup_field;
  logic [3:0] group_low;
  logic [3:0] group_high;
  logic [4:0] position_low;
  logic [4:0] position_high;
  logic [1:0][2:0] setup_tag;
  logic [1:0][2:0] setup_slot;
  logic [1:0][5:0] setup_pending;

  assign setup_normal = point_reading && (point_depth != 15'd0);
  assign setup_low_bank = !(point_y[0] ^ point_r[0]);
  assign setup_low_valid = (point_y > {8'd0, point_r});
  assign setup_left_valid = !((point_o == 8'd0) && (point_r == 2'd3));
  assign step_low = 2'(({1'b0, point_r} + 3'd2 - {2'b00, point_y[0]}) >> 1);
  assign step_high = 2'(({2'b00, point_y[0]} + {1'b0, point_r}) >> 1);
  assign tag_low = point_half_tag - {1'b0, step_low};
  assign tag_high = point_half_tag + {1'b0, step_high};
  assign slot_low = slot_minus(point_half_slot, step_low);
  assign slot_high = slot_plus(point_half_slot, step_high);
  assign radius_signed = $signed({2'b00, point_r});

  // columns x-r-1, x-1, x, x+r
  assign {setup_word[0], setup_field[0]} = column_place(point_word, point_field, -radius_signed - 4'sd1);
  assign {setup_word[1], setup_field[1]} = column_place(point_word, point_field, -4'sd1);
  assign {setup_word[2], setup_field[2]} = column_place(point_word, point_field, 4'sd0);
  assign {setup_word[3], setup_field[3]} = column_place(point_word, point_field, radius_signed);

  // run-count words of columns x-r and x+r
  always_comb begin
    if (point_position >= {3'b000, point_r}) begin
      group_low = point_group;
      position_low = point_position - {3'b000, point_r};
    end else begin
      group_low = point_group - 4'd1;
      position_low = point_position + 5'd21 - {3'b000, point_r};
    end
    if (point_position + {3'b000, point_r} <= 5'd20) begin
      group_high = point_group;
      position_high = point_position + {3'b000, point_r};
    end else begin
      group_high = point_group + 4'd1;
      position_high = point_position + {3'b000, point_r} - 5'd21;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_setup
    logic low_row;
    logic row_valid;
    assign low_row = (b[0] == setup_low_bank);
    assign row_valid = setup_normal && (!low_row || setup_low_valid);
    assign setup_tag[b] = low_row ? tag_low : tag_high;
    assign setup_slot[b] = low_row ? slot_low : slot_high;
    assign setup_pending[b][0] = row_valid && setup_left_valid;
    assign setup_pending[b][3:1] = {3{row_valid}};
    assign setup_pending[b][4] = setup_normal && !low_row;
    assign setup_pending[b][5] = setup_normal && !low_row && (group_low != group_high);
  end

  // two point slots, filled and retired in raster order
  typedef struct packed {
    logic [7:0] o;
    logic [9:0] y;
    logic first;
    logic last;
    logic [14:0] depth;
    logic [1:0] r;
    logic low_bank;
    logic [3:0][6:0] word;
    logic [3:0][1:0] field;
    logic [3:0] group_low;
    logic [3:0] group_high;
    logic [4:0] position_low;
    logic [4:0] position_high;
    logic [1:0][2:0] tag;
    logic [1:0][2:0] ring;
    logic [1:0][3:0] alt_read;
  } slot_t;

  logic [1:0] busy;
  logic [1:0] done;
  logic allocate;
  logic head;
  logic retire;
  logic [1:0] load;
  logic [1:0][7:0] slot_o;
  logic [1:0][9:0] slot_y;
  logic [1:0] slot_first;
  logic [1:0] slot_last;
  logic [1:0] slot_reading;
  logic [1:0] slot_normal;
  logic [1:0] slot_counts_ok;
  logic [1:0][14:0] slot_depth;
  logic [1:0][1:0] slot_r;
  logic [1:0] slot_low_bank;
  logic [1:0][3:0][6:0] slot_word;
  logic [1:0][3:0][1:0] slot_field;
  logic [1:0][4:0] slot_position_low;
  logic [1:0][4:0] slot_position_high;
  logic [1:0][1:0][2:0] slot_tag;
  logic [1:0][1:0][2:0] slot_ring;
  logic [1:0][1:0][5:0] slot_pending;
  logic [1:0][1:0][5:0] slot_requested;
  logic [1:0][1:0][3:0] slot_alt_read;
  logic [1:0][1:0][3:0][20:0] slot_alt;

  // a slot retiring in this cycle takes the next point at the same edge, and the
  // own-row corners of the head come from the probe window once it has caught up
  assign point_ready = !busy[allocate] || (retire && (head == allocate));
  assign win_valid = busy[head] && done[head] && (!slot_reading[head] || window_aligned);
  assign retire = win_valid && win_ready;
  assign advance = retire && slot_reading[head];
  assign load[0] = point_valid && point_ready && !allocate;
  assign load[1] = point_valid && point_ready && allocate;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      allocate <= 1'b0;
      head <= 1'b0;
    end else begin
      if (point_valid && point_ready) begin
        allocate <= !allocate;
      end
      if (retire) begin
        head <= !head;
      end
    end
  end

  // per bank, one slot a cycle looks up the word store; the slots take turns when both wait
  logic [1:0][1:0] wants;
  logic [1:0][1:0] wants_next;
  logic [1:0] lookup;
  logic [1:0] served;
  logic [1:0] served_next;
  logic [1:0] served_decoded;
  logic [1:0] turn;
  logic [1:0] turn_next;
  logic [1:0][6:0] slot_count_low;
  logic [1:0][6:0] slot_count_high;
  logic [1:0][5:0][6:0] lane_word;
  logic [1:0][3:0][1:0] lane_field;
  logic [1:0][5:0] lane_pending;
  logic [1:0][5:0] lane_requested;
  logic [1:0][5:0] lane_hit;
  logic [1:0][3:0][20:0] lane_data;
  logic [1:0][20:0] lane_reach;
  logic [1:0][5:0] lane_mark;
  logic [1:0][2:0] lookup_tag;
  logic [1:0][2:0] lookup_slot;
  logic [1:0][1:0] lookup_radius;
  logic [1:0] count_found;
  logic [1:0] count_reach;
  logic expire;
  logic expire_bank;
  logic [2:0] expire_tag;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic low_word;
    logic [4:0] first;
    logic [4:0] last;

    // wants and served are registered from their next state, because served selects every
    // lane of the hit test. The other selects decode it again from wants and turn, so the
    // register drives the hit lanes alone.
    assign lookup[b] = wants[0][b] || wants[1][b];
    assign served_decoded[b] = (wants[0][b] && wants[1][b]) ? turn[b] : wants[1][b];
    assign turn_next[b] = lookup[b] ? !served_decoded[b] : turn[b];
    assign served_next[b] = (wants_next[0][b] && wants_next[1][b]) ? turn_next[b] : wants_next[1][b];

    assign lookup_tag[b] = served[b] ? slot_tag[1][b] : slot_tag[0][b];
    assign lookup_radius[b] = served[b] ? slot_r[1] : slot_r[0];
    assign lane_word[b][3:0] = served[b] ? slot_word[1] : slot_word[0];
    assign lane_word[b][4] = served[b] ? slot_count_low[1] : slot_count_low[0];
    assign lane_word[b][5] = served[b] ? slot_count_high[1] : slot_count_high[0];
    assign lookup_slot[b] = served_decoded[b] ? slot_ring[1][b] : slot_ring[0][b];
    assign lane_field[b] = served_decoded[b] ? slot_field[1] : slot_field[0];
    assign lane_pending[b] = !lookup[b] ? 6'd0 : served_decoded[b] ? slot_pending[1][b] : slot_pending[0][b];
    assign lane_requested[b] = served_decoded[b] ? slot_requested[1][b] : slot_requested[0][b];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        turn[b] <= 1'b0;
        served[b] <= 1'b0;
        wants[0][b] <= 1'b0;
        wants[1][b] <= 1'b0;
      end else begin
        turn[b] <= turn_next[b];
        served[b] <= served_next[b];
        wants[0][b] <= wants_next[0][b];
        wants[1][b] <= wants_next[1][b];
      end
    end

    corner_cache u_corner_cache (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .flush(frame_start),
      .expire(expire && (expire_bank == b[0])),
      .expire_tag(expire_tag),
      .lookup(lookup[b]),
      .lookup_tag(lookup_tag[b]),
      .lookup_slot(lookup_slot[b]),
      .lookup_radius(lookup_radius[b]),
      .lane_word(lane_word[b]),
      .lane_field(lane_field[b]),
      .lane_pending(lane_pending[b]),
      .lane_requested(lane_requested[b]),
      .lane_hit(lane_hit[b]),
      .lane_data(lane_data[b]),
      .count_reach(lane_reach[b]),
      .lane_mark(lane_mark[b]),
      .stream_req(probe_req[b]),
      .stream_slot(probe_slot[b]),
      .stream_word(probe_word[b]),
      .stream_taken(probe_taken[b]),
      .stream_return(probe_return[b]),
      .sch_req(sch_req[b]),
      .sch_addr(sch_addr[b]),
      .sch_grant(sch_grant[b]),
      .rdata(bank_rdata[b][62:0])
    );

    // run counts of the word found for the served slot
    assign low_word = lane_pending[b][4] && lane_hit[b][4];
    assign count_found[b] = low_word || (lane_pending[b][5] && lane_hit[b][5]);
    assign first = !low_word ? 5'd0 : served_decoded[b] ? slot_position_low[1] : slot_position_low[0];
    assign last = (low_word && (lane_word[b][4] != lane_word[b][5])) ? 5'd20
                  : served_decoded[b] ? slot_position_high[1] : slot_position_high[0];
    assign count_reach[b] = all_reach(lane_reach[b], first, last);
  end

  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic [1:0] served_here;
    logic [1:0][5:0] pending_next;
    logic counts_ok_next;

    assign served_here[0] = lookup[0] && (served_decoded[0] == s[0]);
    assign served_here[1] = lookup[1] && (served_decoded[1] == s[0]);

    always_comb begin
      counts_ok_next = slot_counts_ok[s];
      for (int b = 0; b < 2; b++) begin
        pending_next[b] = slot_pending[s][b];
      end
      if (served_here[0]) begin
        pending_next[0][3:0] = slot_pending[s][0][3:0] & ~lane_hit[0][3:0];
        pending_next[0][4] = slot_pending[s][0][4] && !lane_hit[0][4];
        pending_next[0][5] = slot_pending[s][0][5] && !(lane_hit[0][5] && !(slot_pending[s][0][4] && lane_hit[0][4]));
        if (count_found[0] && !count_reach[0]) begin
          counts_ok_next = 1'b0;
        end
      end
      if (served_here[1]) begin
        pending_next[1][3:0] = slot_pending[s][1][3:0] & ~lane_hit[1][3:0];
        pending_next[1][4] = slot_pending[s][1][4] && !lane_hit[1][4];
        pending_next[1][5] = slot_pending[s][1][5] && !(lane_hit[1][5] && !(slot_pending[s][1][4] && lane_hit[1][4]));
        if (count_found[1] && !count_reach[1]) begin
          counts_ok_next = 1'b0;
        end
      end
    end

    assign wants_next[s][0] = load[s] ? (setup_pending[0] != 6'd0) : busy[s] && !done[s] && (pending_next[0] != 6'd0);
    assign wants_next[s][1] = load[s] ? (setup_pending[1] != 6'd0) : busy[s] && !done[s] && (pending_next[1] != 6'd0);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        busy[s] <= 1'b0;
        done[s] <= 1'b0;
        slot_pending[s] <= '0;
        slot_requested[s] <= '0;
        slot_counts_ok[s] <= 1'b0;
        slot_normal[s] <= 1'b0;
        slot_reading[s] <= 1'b0;
      end else if (load[s]) begin
        busy[s] <= 1'b1;
        done[s] <= (setup_pending == '0);
        slot_pending[s] <= setup_pending;
        slot_requested[s] <= '0;
        slot_counts_ok[s] <= 1'b1;
        slot_normal[s] <= setup_normal;
        slot_reading[s] <= point_reading;
      end else if (busy[s] && !done[s]) begin
        slot_pending[s] <= pending_next;
        slot_counts_ok[s] <= counts_ok_next;
        done[s] <= (pending_next == '0);
        if (served_here[0]) begin
          slot_requested[s][0] <= slot_requested[s][0] | lane_mark[0];
        end
        if (served_here[1]) begin
          slot_requested[s][1] <= slot_requested[s][1] | lane_mark[1];
        end
      end else if (retire && (head == s[0])) begin
        busy[s] <= 1'b0;
        done[s] <= 1'b0;
      end
    end

    logic load_clk;
    slot_t loaded;

    clock_gate u_load_gate (
      .clk(clk),
      .enable(load[s]),
      .test_enable(scan_en),
      .gated_clk(load_clk)
    );

    always_ff @(posedge load_clk) begin
      loaded.o <= point_o;
      loaded.y <= point_y;
      loaded.first <= (point_y == 10'd0) && (point_o == 8'd0);
      loaded.last <= ({1'b0, point_y} + 11'd1 == frame_rows) && (point_o == 8'd255);
      loaded.depth <= point_reading ? point_depth : 15'd0;
      loaded.r <= point_reading ? point_r : 2'd0;
      loaded.low_bank <= setup_low_bank;
      loaded.word <= setup_word;
      loaded.field <= setup_field;
      loaded.group_low <= group_low;
      loaded.group_high <= group_high;
      loaded.position_low <= position_low;
      loaded.position_high <= position_high;
      loaded.tag <= setup_tag;
      loaded.ring <= setup_slot;
      loaded.alt_read[0] <= setup_pending[0][3:0];
      loaded.alt_read[1] <= setup_pending[1][3:0];
    end

    assign slot_o[s] = loaded.o;
    assign slot_y[s] = loaded.y;
    assign slot_first[s] = loaded.first;
    assign slot_last[s] = loaded.last;
    assign slot_depth[s] = loaded.depth;
    assign slot_r[s] = loaded.r;
    assign slot_low_bank[s] = loaded.low_bank;
    assign slot_word[s] = loaded.word;
    assign slot_field[s] = loaded.field;
    assign slot_count_low[s] = 7'(WORDS_PER_ROW) + {3'b000, loaded.group_low};
    assign slot_count_high[s] = 7'(WORDS_PER_ROW) + {3'b000, loaded.group_high};
    assign slot_position_low[s] = loaded.position_low;
    assign slot_position_high[s] = loaded.position_high;
    assign slot_tag[s] = loaded.tag;
    assign slot_ring[s] = loaded.ring;
    assign slot_alt_read[s] = loaded.alt_read;

    for (genvar b = 0; b < 2; b++) begin : g_alt
      for (genvar j = 0; j < 4; j++) begin : g_lane
        logic corner_take;
        logic corner_clk;
        logic [20:0] corner;

        assign corner_take = served_here[b] && slot_pending[s][b][j] && lane_hit[b][j];

        clock_gate u_corner_gate (
          .clk(clk),
          .enable(corner_take),
          .test_enable(scan_en),
          .gated_clk(corner_clk)
        );

        always_ff @(posedge corner_clk) begin
          corner <= lane_data[b][j];
        end

        assign slot_alt[s][b][j] = corner;
      end
    end
  end

  // finished rows, and words of rows no point can still use
  logic [10:0] retire_row;
  logic [9:0] head_y;

  assign head_y = slot_y[head];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      retire_row <= 11'd0;
      expire <= 1'b0;
      expire_bank <= 1'b0;
      expire_tag <= 3'd0;
    end else begin
      expire <= 1'b0;
      if (frame_start) begin
        retire_row <= 11'd0;
      end else if (retire && (slot_o[head] == 8'd255)) begin
        retire_row <= retire_row + 11'd1;
        if (head_y >= 10'd4) begin
          expire <= 1'b1;
          expire_bank <= head_y[0];
          expire_tag <= head_y[3:1] - 3'd2;
        end
      end
    end
  end

  assign read_row = retire_row;

  // corner selects of the head slot, registered from the next head and slot contents
  // because they reach every corner of the window
  logic head_next;
  logic [1:0] low_bank_next;
  logic [1:0][1:0] radius_next;
  logic [1:0] reading_next;
  logic [1:0][1:0] pick_low;
  logic head_reading;

  assign head_next = retire ? !head : head;

  for (genvar s = 0; s < 2; s++) begin : g_next
    assign low_bank_next[s] = load[s] ? setup_low_bank : slot_low_bank[s];
    assign radius_next[s] = !load[s] ? slot_r[s] : point_reading ? point_r : 2'd0;
    assign reading_next[s] = load[s] ? point_reading : slot_reading[s];
  end

  for (genvar s = 0; s < 2; s++) begin : g_pick
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pick_low[s] <= 2'b00;
      end else begin
        pick_low[s][0] <= (head_next == s[0]) && !low_bank_next[s];
        pick_low[s][1] <= (head_next == s[0]) && low_bank_next[s];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_r <= 2'd0;
      head_reading <= 1'b0;
    end else begin
      head_r <= radius_next[head_next];
      head_reading <= reading_next[head_next];
    end
  end

  // window out; corners that were not read are 0
  logic [15:0][20:0] corners;

  for (genvar j = 0; j < 4; j++) begin : g_corner
    logic [1:0][1:0][20:0] low_term;
    logic [1:0][1:0][20:0] high_term;

    for (genvar s = 0; s < 2; s++) begin : g_slot_term
      for (genvar b = 0; b < 2; b++) begin : g_bank_term
        assign low_term[s][b] = (pick_low[s][b] && slot_alt_read[s][b][j]) ? slot_alt[s][b][j] : 21'd0;
        assign high_term[s][b] = (pick_low[s][1 - b] && slot_alt_read[s][b][j]) ? slot_alt[s][b][j] : 21'd0;
      end
    end

    assign corners[j] = low_term[0][0] | low_term[0][1] | low_term[1][0] | low_term[1][1];
    assign corners[4 + j] = head_reading ? head_own[j] : 21'd0;
    assign corners[8 + j] = head_reading ? head_own[4 + j] : 21'd0;
    assign corners[12 + j] = high_term[0][0] | high_term[0][1] | high_term[1][0] | high_term[1][1];
  end

  always_comb begin
    win_point.frame = frame_number;
    win_point.first = slot_first[head];
    win_point.last = slot_last[head];
    win_point.y = slot_y[head];
    win_point.o = slot_o[head];
    win_point.window = slot_normal[head] && slot_counts_ok[head];
    win_point.depth = slot_depth[head];
    win_point.r = slot_r[head];
    win_point.corner = corners;
  end

endmodule
