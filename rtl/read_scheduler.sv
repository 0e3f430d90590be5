module read_scheduler
  import barbtail_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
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
  function automatic logic [8:0] column_place(input logic [6:0] word, input logic [1:0] field, input logic signed [3:0] offset);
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

  function automatic logic counts_reach(input logic [62:0] counts, input logic [1:0] radius, input logic [4:0] first, input logic [4:0] last);
    logic reach;
    reach = 1'b1;
    for (int i = 0; i < 21; i++) begin
      if ((5'(i) >= first) && (5'(i) <= last) && (counts[3*i +: 3] < {radius, 1'b1})) begin
        reach = 1'b0;
      end
    end
    return reach;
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

  depth_probe u_depth_probe (
    .clk(clk),
    .rst_n(rst_n),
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

  // window setup of the offered point
  logic setup_normal;
  logic setup_low_bank;
  logic setup_low_valid;
  logic setup_left_valid;
  logic [1:0] step_low;
  logic [1:0] step_high;
  logic [1:0][2:0] setup_tag;
  logic [1:0][2:0] setup_slot;
  logic [3:0][6:0] setup_word;
  logic [3:0][1:0] setup_field;
  logic [3:0] group_low;
  logic [3:0] group_high;
  logic [4:0] position_low;
  logic [4:0] position_high;
  logic [1:0][5:0] setup_pending;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      probe_rdata[b] = bank_rdata[b][62:0];
    end
  end

  always_comb begin
    logic [2:0] tag_low;
    logic [2:0] tag_high;
    logic [2:0] slot_low;
    logic [2:0] slot_high;
    logic [3:0][8:0] place;

    setup_normal = point_reading && (point_depth != 15'd0);
    setup_low_bank = !(point_y[0] ^ point_r[0]);
    setup_low_valid = (point_y > {8'd0, point_r});
    setup_left_valid = !((point_o == 8'd0) && (point_r == 2'd3));

    // ring rows y-r-1 and y+r, as half-row steps from row y
    step_low = 2'(({1'b0, point_r} + 3'd2 - {2'b00, point_y[0]}) >> 1);
    step_high = 2'(({2'b00, point_y[0]} + {1'b0, point_r}) >> 1);
    tag_low = point_half_tag - {1'b0, step_low};
    tag_high = point_half_tag + {1'b0, step_high};
    slot_low = slot_minus(point_half_slot, step_low);
    slot_high = slot_plus(point_half_slot, step_high);
    setup_tag[0] = setup_low_bank ? tag_high : tag_low;
    setup_tag[1] = setup_low_bank ? tag_low : tag_high;
    setup_slot[0] = setup_low_bank ? slot_high : slot_low;
    setup_slot[1] = setup_low_bank ? slot_low : slot_high;

    // columns x-r-1, x-1, x, x+r
    place[0] = column_place(point_word, point_field, -4'($signed({2'b00, point_r})) - 4'sd1);
    place[1] = column_place(point_word, point_field, -4'sd1);
    place[2] = column_place(point_word, point_field, 4'sd0);
    place[3] = column_place(point_word, point_field, 4'($signed({2'b00, point_r})));
    for (int j = 0; j < 4; j++) begin
      setup_word[j] = place[j][8:2];
      setup_field[j] = place[j][1:0];
    end

    // run-count words of columns x-r and x+r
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

    for (int b = 0; b < 2; b++) begin
      logic row_valid;
      logic count_bank;
      row_valid = (b[0] == setup_low_bank) ? setup_low_valid : 1'b1;
      count_bank = (b[0] != setup_low_bank);
      setup_pending[b][0] = setup_normal && row_valid && setup_left_valid;
      setup_pending[b][1] = setup_normal && row_valid;
      setup_pending[b][2] = setup_normal && row_valid;
      setup_pending[b][3] = setup_normal && row_valid;
      setup_pending[b][4] = setup_normal && count_bank;
      setup_pending[b][5] = setup_normal && count_bank && (group_low != group_high);
    end
  end

  // two point slots, filled and retired in raster order
  logic [1:0] busy;
  logic [1:0] done;
  logic allocate;
  logic head;
  logic retire;
  logic [1:0][7:0] slot_o;
  logic [1:0][9:0] slot_y;
  logic [1:0] slot_first;
  logic [1:0] slot_last;
  logic [1:0] slot_normal;
  logic [1:0] slot_counts_ok;
  logic [1:0][14:0] slot_depth;
  logic [1:0][1:0] slot_r;
  logic [1:0] slot_low_bank;
  logic [1:0] slot_reading;
  logic [1:0][1:0][3:0][20:0] slot_alt;
  logic [1:0][1:0][3:0] slot_alt_read;
  logic [1:0][1:0][2:0] slot_tag;
  logic [1:0][1:0][2:0] slot_ring;
  logic [1:0][3:0][6:0] slot_word;
  logic [1:0][3:0][1:0] slot_field;
  logic [1:0][3:0] slot_group_low;
  logic [1:0][3:0] slot_group_high;
  logic [1:0][4:0] slot_position_low;
  logic [1:0][4:0] slot_position_high;
  logic [1:0][1:0][5:0] slot_pending;
  logic [1:0][1:0][5:0] slot_requested;

  // a slot retiring in this cycle takes the next point at the same edge
  assign point_ready = !busy[allocate] || (retire && (head == allocate));
  // own-row corners of the head come from the probe window once it has caught up
  assign win_valid = busy[head] && done[head] && (!slot_reading[head] || window_aligned);
  assign retire = win_valid && win_ready;
  assign advance = retire && slot_reading[head];
  assign head_r = slot_r[head];

  // one slot per bank and cycle looks up the word store, turn about when both wait
  logic [1:0][1:0] wants;
  logic [1:0] lookup;
  logic [1:0] served;
  logic [1:0] turn;
  logic [1:0][5:0][6:0] lane_word;
  logic [1:0][3:0][1:0] lane_field;
  logic [1:0][5:0] lane_pending;
  logic [1:0][5:0] lane_requested;
  logic [1:0][5:0] lane_hit;
  logic [1:0][3:0][20:0] lane_data;
  logic [1:0][62:0] count_data;
  logic [1:0][5:0] lane_mark;
  logic [1:0][2:0] lookup_tag;
  logic [1:0][2:0] lookup_slot;
  logic expire;
  logic expire_bank;
  logic [2:0] expire_tag;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int b = 0; b < 2; b++) begin
        wants[s][b] = busy[s] && !done[s] && (slot_pending[s][b] != 6'd0);
      end
    end
    for (int b = 0; b < 2; b++) begin
      logic s;
      lookup[b] = wants[0][b] || wants[1][b];
      served[b] = (wants[0][b] && wants[1][b]) ? turn[b] : wants[1][b];
      s = served[b];
      lookup_tag[b] = slot_tag[s][b];
      lookup_slot[b] = slot_ring[s][b];
      for (int j = 0; j < 4; j++) begin
        lane_word[b][j] = slot_word[s][j];
        lane_field[b][j] = slot_field[s][j];
      end
      lane_word[b][4] = 7'(WORDS_PER_ROW) + {3'b000, slot_group_low[s]};
      lane_word[b][5] = 7'(WORDS_PER_ROW) + {3'b000, slot_group_high[s]};
      lane_pending[b] = lookup[b] ? slot_pending[s][b] : 6'd0;
      lane_requested[b] = slot_requested[s][b];
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_cache
    corner_cache u_corner_cache (
      .clk(clk),
      .rst_n(rst_n),
      .flush(frame_start),
      .expire(expire && (expire_bank == b[0])),
      .expire_tag(expire_tag),
      .lookup(lookup[b]),
      .lookup_tag(lookup_tag[b]),
      .lookup_slot(lookup_slot[b]),
      .lane_word(lane_word[b]),
      .lane_field(lane_field[b]),
      .lane_pending(lane_pending[b]),
      .lane_requested(lane_requested[b]),
      .lane_hit(lane_hit[b]),
      .lane_data(lane_data[b]),
      .count_data(count_data[b]),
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
  end

  // run counts of the word found for the served slot
  logic [1:0] count_found;
  logic [1:0] count_reach;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      logic s;
      logic low_word;
      logic [4:0] first;
      logic [4:0] last;
      s = served[b];
      low_word = lane_pending[b][4] && lane_hit[b][4];
      count_found[b] = low_word || (lane_pending[b][5] && lane_hit[b][5]);
      first = low_word ? slot_position_low[s] : 5'd0;
      last = (low_word && (slot_group_low[s] != slot_group_high[s])) ? 5'd20 : slot_position_high[s];
      count_reach[b] = counts_reach(count_data[b], slot_r[s], first, last);
    end
  end

  // slot update
  logic [1:0][1:0][5:0] pending_next;
  logic [1:0] counts_ok_next;
  logic [1:0] load;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      load[s] = point_valid && point_ready && (allocate == s[0]);
      counts_ok_next[s] = slot_counts_ok[s];
      for (int b = 0; b < 2; b++) begin
        pending_next[s][b] = slot_pending[s][b];
        if (lookup[b] && (served[b] == s[0])) begin
          pending_next[s][b][3:0] = slot_pending[s][b][3:0] & ~lane_hit[b][3:0];
          if (slot_pending[s][b][4] && lane_hit[b][4]) begin
            pending_next[s][b][4] = 1'b0;
          end else if (slot_pending[s][b][5] && lane_hit[b][5]) begin
            pending_next[s][b][5] = 1'b0;
          end
          if (count_found[b] && !count_reach[b]) begin
            counts_ok_next[s] = 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 2'b00;
      done <= 2'b00;
      allocate <= 1'b0;
      head <= 1'b0;
      turn <= 2'b00;
      slot_pending <= '0;
      slot_requested <= '0;
      slot_counts_ok <= 2'b00;
      slot_normal <= 2'b00;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (lookup[b]) begin
          turn[b] <= !served[b];
        end
      end
      for (int s = 0; s < 2; s++) begin
        if (load[s]) begin
          busy[s] <= 1'b1;
          done[s] <= (setup_pending == '0);
          slot_pending[s] <= setup_pending;
          slot_requested[s] <= '0;
          slot_counts_ok[s] <= 1'b1;
          slot_normal[s] <= setup_normal;
        end else if (busy[s] && !done[s]) begin
          slot_pending[s] <= pending_next[s];
          slot_counts_ok[s] <= counts_ok_next[s];
          done[s] <= (pending_next[s] == '0);
          for (int b = 0; b < 2; b++) begin
            if (lookup[b] && (served[b] == s[0])) begin
              slot_requested[s][b] <= slot_requested[s][b] | lane_mark[b];
            end
          end
        end else if (retire && (head == s[0])) begin
          busy[s] <= 1'b0;
          done[s] <= 1'b0;
        end
      end
      if (point_valid && point_ready) begin
        allocate <= !allocate;
      end
      if (retire) begin
        head <= !head;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (load[s]) begin
        slot_o[s] <= point_o;
        slot_y[s] <= point_y;
        slot_first[s] <= (point_y == 10'd0) && (point_o == 8'd0);
        slot_last[s] <= ({1'b0, point_y} + 11'd1 == frame_rows) && (point_o == 8'd255);
        slot_depth[s] <= point_reading ? point_depth : 15'd0;
        slot_r[s] <= point_reading ? point_r : 2'd0;
        slot_low_bank[s] <= setup_low_bank;
        slot_reading[s] <= point_reading;
        for (int b = 0; b < 2; b++) begin
          slot_alt_read[s][b] <= setup_pending[b][3:0];
        end
        slot_tag[s] <= setup_tag;
        slot_ring[s] <= setup_slot;
        slot_word[s] <= setup_word;
        slot_field[s] <= setup_field;
        slot_group_low[s] <= group_low;
        slot_group_high[s] <= group_high;
        slot_position_low[s] <= position_low;
        slot_position_high[s] <= position_high;
      end else begin
        for (int b = 0; b < 2; b++) begin
          if (lookup[b] && (served[b] == s[0])) begin
            for (int j = 0; j < 4; j++) begin
              if (slot_pending[s][b][j] && lane_hit[b][j]) begin
                slot_alt[s][b][j] <= lane_data[b][j];
              end
            end
          end
        end
      end
    end
  end

  // finished rows, and words of rows no point can still use
  logic [10:0] retire_row;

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
        if (slot_y[head] >= 10'd4) begin
          expire <= 1'b1;
          expire_bank <= slot_y[head][0];
          expire_tag <= slot_y[head][3:1] - 3'd2;
        end
      end
    end
  end

  assign read_row = retire_row;

  // window out
  always_comb begin
    win_point.frame = frame_number;
    win_point.first = slot_first[head];
    win_point.last = slot_last[head];
    win_point.y = slot_y[head];
    win_point.o = slot_o[head];
    win_point.window = slot_normal[head] && slot_counts_ok[head];
    win_point.depth = slot_depth[head];
    win_point.r = slot_r[head];
    // corners that were not read are 0
    for (int j = 0; j < 4; j++) begin
      win_point.corner[j] = slot_alt_read[head][slot_low_bank[head]][j] ? slot_alt[head][slot_low_bank[head]][j] : 21'd0;
      win_point.corner[4 + j] = slot_reading[head] ? head_own[j] : 21'd0;
      win_point.corner[8 + j] = slot_reading[head] ? head_own[4 + j] : 21'd0;
      win_point.corner[12 + j] = slot_alt_read[head][!slot_low_bank[head]][j] ? slot_alt[head][!slot_low_bank[head]][j] : 21'd0;
    end
  end

endmodule
