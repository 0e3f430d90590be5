module depth_probe
  import barbtail_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic frame_start,
  input  logic [10:0] frame_rows,
  input  logic [14:0] depth_near,
  input  logic [14:0] depth_far,
  input  logic [10:0] rows_written,

  output logic [1:0] read_req,
  output logic [1:0][2:0] read_slot,
  output logic [1:0][6:0] read_word,
  input  logic [1:0] read_taken,
  input  logic [1:0] read_return,
  input  logic [1:0][62:0] bank_rdata,

  output logic point_valid,
  input  logic point_ready,
  output logic [7:0] point_o,
  output logic [9:0] point_y,
  output logic point_reading,
  output logic [14:0] point_depth,
  output logic [1:0] point_r,
  output logic [6:0] point_word,
  output logic [1:0] point_field,
  output logic [3:0] point_group,
  output logic [4:0] point_position,
  output logic [2:0] point_half_tag,
  output logic [2:0] point_half_slot,

  input  logic advance,
  input  logic [1:0] head_r,
  output logic window_aligned,
  output logic [7:0][20:0] head_own
);

  function automatic logic [2:0] slot_after(input logic [2:0] slot);
    return (slot == 3'(RING_SLOTS - 1)) ? 3'd0 : slot + 3'd1;
  endfunction

  function automatic logic [2:0] slot_before(input logic [2:0] slot);
    return (slot == 3'd0) ? 3'(RING_SLOTS - 1) : slot - 3'd1;
  endfunction

  function automatic logic [1:0] half_size(input logic [14:0] depth, input logic [14:0] near, input logic [14:0] far);
    if (depth < near) begin
      return 2'd3;
    end else if (depth < far) begin
      return 2'd2;
    end
    return 2'd1;
  endfunction

  // frame walk
  logic active;
  logic [9:0] row;
  logic [7:0] point;
  logic [2:0] half_tag;
  logic [2:0] half_slot;
  logic row_reading;
  logic row_last;
  logic offers_done;
  logic stream_on;
  logic take;

  assign row_reading = (row >= 10'd3) && ({1'b0, row} + 11'd4 <= frame_rows);
  assign row_last = ({1'b0, row} + 11'd1 == frame_rows);
  assign take = point_valid && point_ready;

  // rows y-1 (stream 0) and y (stream 1) pass column by column through a window
  // of columns x-4 to x+4, x being the oldest point of the row not yet retired,
  // so it holds the own-row corners of both points in flight. It slides when a
  // point retires.
  logic [8:0] shift_column;
  logic [1:0] shift_field;
  logic [1:0][6:0] request_word;
  logic [1:0] queued;
  logic [1:0] in_flight;
  logic [1:0][62:0] queue;
  logic [1:0][20:0] spare;
  logic [1:0][8:0][20:0] window;
  logic [1:0][14:0] depth;
  logic [1:0][1:0] radius;
  logic filling;
  logic [1:0] offered;
  logic [1:0] debt;
  logic [2:0] debt_after;
  logic column_ready;
  logic column_left;
  logic shift;
  logic pop;
  logic [1:0][20:0] column_value;
  logic [1:0] stream_bank;
  logic [1:0][2:0] stream_slot;

  // shift_column is the column entering the window plus 1; columns -1 and 262 are zero
  assign column_left = (shift_column <= 9'(STRIP_COLUMNS + 1));
  // the last column of a word moves to a spare register when the one before it
  // enters the window, so the next word is asked for one column earlier
  assign column_ready = (shift_column == 9'd0) || (shift_column == 9'(STRIP_COLUMNS + 1))
                        || (shift_field == 2'd2) || (queued[0] && queued[1]);
  assign debt_after = {1'b0, debt} + {2'b00, advance};
  assign shift = stream_on && column_left && column_ready && (filling || (debt_after != 3'd0));
  assign pop = shift && (shift_column != 9'd0) && (shift_column != 9'(STRIP_COLUMNS + 1))
               && ((shift_field == 2'd1) || (shift_column == 9'(STRIP_COLUMNS)));
  assign window_aligned = (debt == 2'd0);

  assign stream_bank[0] = !row[0];
  assign stream_bank[1] = row[0];
  assign stream_slot[0] = row[0] ? half_slot : slot_before(half_slot);
  assign stream_slot[1] = half_slot;

  for (genvar s = 0; s < 2; s++) begin : g_column
    always_comb begin
      if ((shift_column == 9'd0) || (shift_column == 9'(STRIP_COLUMNS + 1))) begin
        column_value[s] = 21'd0;
      end else if (shift_field == 2'd2) begin
        column_value[s] = spare[s];
      end else if (shift_field == 2'd1) begin
        column_value[s] = queue[s][41:21];
      end else begin
        column_value[s] = queue[s][20:0];
      end
    end
  end

  // reads, one word at a time per stream
  logic [1:0] stream_req;
  logic [1:0] stream_taken;
  logic [1:0] stream_return;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      stream_req[s] = stream_on && (request_word[s] < 7'(WORDS_PER_ROW)) && !queued[s] && !in_flight[s];
    end
    for (int b = 0; b < 2; b++) begin
      logic s;
      s = (stream_bank[1] == b[0]);
      read_req[b] = stream_req[s];
      read_slot[b] = stream_slot[s];
      read_word[b] = request_word[s];
    end
    for (int s = 0; s < 2; s++) begin
      stream_taken[s] = read_taken[stream_bank[s]];
      stream_return[s] = read_return[stream_bank[s]];
    end
  end

  // depth of the column entering position 5
  logic [14:0] depth_next;

  assign depth_next = window[1][6][14:0] - window[1][5][14:0] - window[0][6][14:0] + window[0][5][14:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      row <= 10'd0;
      point <= 8'd0;
      half_tag <= 3'd0;
      half_slot <= 3'd0;
      offers_done <= 1'b0;
      stream_on <= 1'b0;
      filling <= 1'b0;
      offered <= 2'd0;
      debt <= 2'd0;
      shift_column <= 9'd0;
      shift_field <= 2'd0;
      request_word <= '0;
      queued <= '0;
      in_flight <= '0;
      point_word <= 7'd1;
      point_field <= 2'd0;
      point_group <= 4'd0;
      point_position <= 5'd3;
    end else if (frame_start) begin
      active <= 1'b1;
      row <= 10'd0;
      point <= 8'd0;
      half_tag <= 3'd0;
      half_slot <= 3'd0;
      offers_done <= 1'b0;
      stream_on <= 1'b0;
      filling <= 1'b0;
      offered <= 2'd0;
      debt <= 2'd0;
      point_word <= 7'd1;
      point_field <= 2'd0;
      point_group <= 4'd0;
      point_position <= 5'd3;
    end else begin
      // the window of a row is filled once its last row is written and the points
      // of the previous row have left it
      if (active && row_reading && !offers_done && !stream_on && (offered == 2'd0) && (debt == 2'd0)
          && (rows_written >= {1'b0, row} + 11'd4)) begin
        stream_on <= 1'b1;
        filling <= 1'b1;
        shift_column <= 9'd0;
        shift_field <= 2'd0;
        request_word <= '0;
      end

      for (int s = 0; s < 2; s++) begin
        if (stream_req[s] && stream_taken[s]) begin
          request_word[s] <= request_word[s] + 7'd1;
          in_flight[s] <= 1'b1;
        end
        if (stream_return[s]) begin
          in_flight[s] <= 1'b0;
          queued[s] <= 1'b1;
        end
        if (pop) begin
          queued[s] <= 1'b0;
        end
      end

      // window slides: nine columns to fill, then one per retired point
      if (shift) begin
        shift_column <= shift_column + 9'd1;
        if (shift_column != 9'd0) begin
          shift_field <= (shift_field == 2'd2) ? 2'd0 : shift_field + 2'd1;
        end
        if (shift_column == 9'd8) begin
          filling <= 1'b0;
        end
      end
      debt <= 2'(debt_after - {2'b00, shift && !filling});

      // window points offered and not yet retired
      offered <= offered + {1'b0, take && row_reading} - {1'b0, advance};

      if (take) begin
        point <= point + 8'd1;
        if (point_field == 2'd2) begin
          point_field <= 2'd0;
          point_word <= point_word + 7'd1;
        end else begin
          point_field <= point_field + 2'd1;
        end
        if (point_position == 5'd20) begin
          point_position <= 5'd0;
          point_group <= point_group + 4'd1;
        end else begin
          point_position <= point_position + 5'd1;
        end
        if (point == 8'd255) begin
          offers_done <= 1'b1;
        end
      end

      // next row once every point of this one has retired; the last retirement
      // leaves a slide with no column behind, which is dropped
      if (offers_done && (offered == 2'd0)) begin
        offers_done <= 1'b0;
        stream_on <= 1'b0;
        debt <= 2'd0;
        point <= 8'd0;
        point_word <= 7'd1;
        point_field <= 2'd0;
        point_group <= 4'd0;
        point_position <= 5'd3;
        if (row_last) begin
          active <= 1'b0;
        end else begin
          row <= row + 10'd1;
          if (row[0]) begin
            half_tag <= half_tag + 3'd1;
            half_slot <= slot_after(half_slot);
          end
        end
      end
    end
  end

  // word queues and the window hold data only
  logic spare_clk;
  logic window_clk;

  clock_gate u_spare_gate (
    .clk(clk),
    .enable(pop),
    .test_enable(scan_en),
    .gated_clk(spare_clk)
  );

  clock_gate u_window_gate (
    .clk(clk),
    .enable(shift),
    .test_enable(scan_en),
    .gated_clk(window_clk)
  );

  for (genvar s = 0; s < 2; s++) begin : g_stream
    logic queue_clk;
    logic [62:0] word;

    clock_gate u_queue_gate (
      .clk(clk),
      .enable(stream_return[s]),
      .test_enable(scan_en),
      .gated_clk(queue_clk)
    );

    always_ff @(posedge queue_clk) begin
      word <= bank_rdata[stream_bank[s]];
    end

    assign queue[s] = word;

    always_ff @(posedge spare_clk) begin
      spare[s] <= queue[s][62:42];
    end

    always_ff @(posedge window_clk) begin
      window[s] <= {column_value[s], window[s][8:1]};
    end
  end

  always_ff @(posedge window_clk) begin
    depth[0] <= depth[1];
    radius[0] <= radius[1];
    depth[1] <= depth_next;
    radius[1] <= half_size(depth_next, depth_near, depth_far);
  end

  // the second point in flight sits one column right of the oldest
  logic second;

  assign second = (offered != 2'd0);

  always_comb begin
    point_valid = active && !offers_done
                  && (!row_reading || (stream_on && !filling && (offered != 2'd2) && (debt == 2'd0)));
    point_o = point;
    point_y = row;
    point_reading = row_reading;
    point_depth = depth[second];
    point_r = radius[second];
    point_half_tag = half_tag;
    point_half_slot = half_slot;
  end

  for (genvar s = 0; s < 2; s++) begin : g_own
    always_comb begin
      head_own[4*s + 1] = window[s][3];
      head_own[4*s + 2] = window[s][4];
      case (head_r)
        2'd1: begin
          head_own[4*s + 0] = window[s][2];
          head_own[4*s + 3] = window[s][5];
        end
        2'd2: begin
          head_own[4*s + 0] = window[s][1];
          head_own[4*s + 3] = window[s][6];
        end
        default: begin
          head_own[4*s + 0] = window[s][0];
          head_own[4*s + 3] = window[s][7];
        end
      endcase
    end
  end

endmodule
