module integral_builder
  import barbtail_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic depth_valid,
  output logic depth_ready,
  input  logic [15:0] depth_data,
  input  logic depth_sof,

  input  logic cfg_valid,
  input  logic [10:0] frame_rows_admitted,
  input  logic frame_left_classifier,
  output logic frame_start,
  output logic [5:0] frame_number,
  output logic [15:0] early_sofs,

  output logic [1:0] bld_req,
  output logic [1:0] bld_write,
  output logic [1:0][8:0] bld_addr,
  output logic [1:0][63:0] bld_wdata,
  input  logic [1:0][63:0] bank_rdata,

  output logic [10:0] rows_written,
  input  logic [10:0] read_row
);

  typedef enum logic [1:0] {
    FRAME_CLOSED = 2'd0,
    FRAME_OPEN = 2'd1,
    FRAME_FILL = 2'd2
  } frame_state_t;

  function automatic logic [8:0] word_address(input logic [2:0] slot, input logic [6:0] index);
    logic [8:0] base;
    case (slot)
      3'd0: base = 9'd0;
      3'd1: base = 9'(WORDS_PER_ROW);
      3'd2: base = 9'(2 * WORDS_PER_ROW);
      3'd3: base = 9'(3 * WORDS_PER_ROW);
      default: base = 9'(4 * WORDS_PER_ROW);
    endcase
    return base + {2'b00, index};
  endfunction

  function automatic logic [8:0] count_address(input logic [2:0] slot, input logic [3:0] index);
    logic [8:0] base;
    case (slot)
      3'd0: base = 9'(COUNT_BASE);
      3'd1: base = 9'(COUNT_BASE + COUNT_WORDS_PER_ROW);
      3'd2: base = 9'(COUNT_BASE + 2 * COUNT_WORDS_PER_ROW);
      3'd3: base = 9'(COUNT_BASE + 3 * COUNT_WORDS_PER_ROW);
      default: base = 9'(COUNT_BASE + 4 * COUNT_WORDS_PER_ROW);
    endcase
    return base + {5'b00000, index};
  endfunction

  function automatic logic [2:0] next_slot(input logic [2:0] slot);
    return (slot == 3'(RING_SLOTS - 1)) ? 3'd0 : slot + 3'd1;
  endfunction

  // frame control
  frame_state_t state;
  frame_state_t state_next;
  logic outstanding;
  logic outstanding_next;
  logic [9:0] last_row;
  logic ready_next;

  // position of the next pixel
  logic [8:0] column;
  logic [9:0] row;
  logic [1:0] column_mod3;
  logic [6:0] column_div3;
  logic [4:0] column_mod21;
  logic [3:0] column_div21;
  logic [2:0] row_slot;
  logic [2:0] above_slot;
  logic last_column;
  logic last_pixel;
  logic [8:0] column_next;
  logic [9:0] row_next;

  // pixel intake
  logic port_take;
  logic sof_take;
  logic open_take;
  logic early_sof;
  logic early_sof_seen;
  logic pixel_valid;
  logic pixel_first;
  logic [14:0] pixel_value;
  logic fill_take;
  logic pixel_take;
  logic [1:0] took_recently;
  logic row_space;
  logic row_space_next;
  logic [14:0] pixel_depth;
  logic [3:0] word_stage;

  assign port_take = depth_valid && depth_ready;
  assign sof_take = (state == FRAME_CLOSED) && port_take && depth_sof;
  assign open_take = (state == FRAME_OPEN) && port_take;
  assign early_sof = (state == FRAME_OPEN) && depth_valid && depth_sof && !depth_ready;

  // the taken pixel is registered before it reaches the sums, so the port
  // inputs only drive the small frame control; frame_start follows the
  // transfer of the sof pixel by one cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_valid <= 1'b0;
      pixel_first <= 1'b0;
    end else begin
      pixel_valid <= sof_take || open_take;
      pixel_first <= sof_take;
    end
  end

  always_ff @(posedge clk) begin
    if (port_take) begin
      pixel_value <= depth_data[15] ? 15'h7FFF : depth_data[14:0];
    end
  end

  assign frame_start = pixel_valid && pixel_first;

  // a row may start once the ring slot it overwrites has been read out
  assign row_space = (column != 9'd0) || ({2'b00, row} <= {1'b0, read_row} + 12'd5);
  assign row_space_next = (column_next != 9'd0) || ({2'b00, row_next} <= {1'b0, read_row} + 12'd5);

  // a row start follows a two-cycle gap, so that the last count write of a row
  // and the first read of the next row never meet on one bank. Column 261 alone
  // fills word 87, so it waits until word 86 has left the read stages of the
  // word pipeline.
  assign fill_take = (state == FRAME_FILL) && row_space && !((column == 9'd0) && (took_recently != 2'b00))
                     && !(last_column && (word_stage[1:0] != 2'b00));
  assign pixel_take = pixel_valid || fill_take;
  assign pixel_depth = pixel_valid ? pixel_value : 15'd0;

  assign last_column = (column == 9'(STRIP_COLUMNS - 1));
  assign last_pixel = last_column && (row == last_row);

  // state; pixels inside a frame are taken at most every other cycle, so the
  // position seen at a transfer is that of the pixel taken
  always_comb begin
    state_next = state;
    case (state)
      FRAME_CLOSED: begin
        if (sof_take) begin
          state_next = FRAME_OPEN;
        end
      end
      FRAME_OPEN: begin
        if (open_take && last_pixel) begin
          state_next = FRAME_CLOSED;
        end else if (early_sof) begin
          state_next = FRAME_FILL;
        end
      end
      default: begin
        if (fill_take && last_pixel) begin
          state_next = FRAME_CLOSED;
        end
      end
    endcase
  end

  assign outstanding_next = sof_take || (outstanding && !frame_left_classifier);

  // depth_ready comes from a register because the port leaves no time for a path
  // from depth_sof. Inside a frame it rises only for a pixel already seen to be
  // without sof, so an early sof is held with ready at 0. A closed frame with
  // admission allowed takes any pixel at once.
  always_comb begin
    ready_next = 1'b0;
    case (state_next)
      FRAME_OPEN: begin
        ready_next = depth_valid && !port_take && !depth_sof && row_space_next
                     && !((column_next == 9'(STRIP_COLUMNS - 1)) && pixel_valid);
      end
      FRAME_CLOSED: begin
        ready_next = cfg_valid && (!outstanding_next || (depth_valid && !port_take && !depth_sof));
      end
      default: begin
        ready_next = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= FRAME_CLOSED;
      outstanding <= 1'b0;
      depth_ready <= 1'b0;
      took_recently <= 2'b00;
      last_row <= 10'(MIN_ROWS - 1);
      frame_number <= 6'h3F;
      early_sof_seen <= 1'b0;
      early_sofs <= 16'd0;
    end else begin
      state <= state_next;
      outstanding <= outstanding_next;
      depth_ready <= ready_next;
      took_recently <= {took_recently[0], pixel_take};
      // sampled with the front shadow, which the scheduler reads
      if (frame_start) begin
        last_row <= 10'(frame_rows_admitted - 11'd1);
        frame_number <= frame_number + 6'd1;
      end
      // the count follows the early sof by one cycle, so that the port
      // inputs reach a register through the frame control alone and not
      // through the 16-bit increment and its saturation compare
      early_sof_seen <= early_sof;
      if (early_sof_seen && (early_sofs != 16'hFFFF)) begin
        early_sofs <= early_sofs + 16'd1;
      end
    end
  end

  // position
  always_comb begin
    column_next = column;
    row_next = row;
    if (pixel_take) begin
      if (last_column) begin
        column_next = 9'd0;
        row_next = last_pixel ? 10'd0 : row + 10'd1;
      end else begin
        column_next = column + 9'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column <= 9'd0;
      row <= 10'd0;
      column_mod3 <= 2'd0;
      column_div3 <= 7'd0;
      column_mod21 <= 5'd0;
      column_div21 <= 4'd0;
      row_slot <= 3'd0;
      above_slot <= 3'd0;
    end else if (pixel_take) begin
      column <= column_next;
      row <= row_next;
      if (last_column) begin
        column_mod3 <= 2'd0;
        column_div3 <= 7'd0;
        column_mod21 <= 5'd0;
        column_div21 <= 4'd0;
        if (last_pixel) begin
          row_slot <= 3'd0;
        end else begin
          above_slot <= row_slot;
          if (row[0]) begin
            row_slot <= next_slot(row_slot);
          end
        end
      end else begin
        if (column_mod3 == 2'd2) begin
          column_mod3 <= 2'd0;
          column_div3 <= column_div3 + 7'd1;
        end else begin
          column_mod3 <= column_mod3 + 2'd1;
        end
        if (column_mod21 == 5'd20) begin
          column_mod21 <= 5'd0;
          column_div21 <= column_div21 + 4'd1;
        end else begin
          column_mod21 <= column_mod21 + 5'd1;
        end
      end
    end
  end

  // row prefix sums
  logic [20:0] prefix;
  logic [20:0] prefix_sum;
  logic [20:0] entry0;
  logic [20:0] entry1;
  logic [20:0] valid_bits;
  logic [20:0] valid_bits_next;
  logic word_done;
  logic group_done;

  assign prefix_sum = ((column == 9'd0) ? 21'd0 : prefix) + {6'd0, pixel_depth};
  assign word_done = pixel_take && ((column_mod3 == 2'd2) || last_column);
  assign group_done = pixel_take && ((column_mod21 == 5'd20) || last_column);

  always_comb begin
    valid_bits_next = valid_bits;
    valid_bits_next[column_mod21] = (pixel_depth != 15'd0);
  end

  logic pixel_clk;
  logic entry0_take;
  logic entry1_take;
  logic entry0_clk;
  logic entry1_clk;

  assign entry0_take = pixel_take && (column_mod3 == 2'd0);
  assign entry1_take = pixel_take && (column_mod3 == 2'd1);

  clock_gate u_pixel_gate (
    .clk(clk),
    .enable(pixel_take),
    .test_enable(scan_en),
    .gated_clk(pixel_clk)
  );

  clock_gate u_entry0_gate (
    .clk(clk),
    .enable(entry0_take),
    .test_enable(scan_en),
    .gated_clk(entry0_clk)
  );

  clock_gate u_entry1_gate (
    .clk(clk),
    .enable(entry1_take),
    .test_enable(scan_en),
    .gated_clk(entry1_clk)
  );

  always_ff @(posedge pixel_clk) begin
    prefix <= prefix_sum;
    valid_bits <= valid_bits_next;
  end

  always_ff @(posedge entry0_clk) begin
    entry0 <= prefix_sum;
  end

  always_ff @(posedge entry1_clk) begin
    entry1 <= prefix_sum;
  end

  // word pipeline: read the word above, wait, add, write the sum
  logic [62:0] word_entries;
  logic [6:0] word_index;
  logic [2:0] word_slot;
  logic [2:0] word_above_slot;
  logic word_bank;
  logic word_top;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_stage <= 4'd0;
      word_bank <= 1'b0;
      word_top <= 1'b1;
    end else begin
      word_stage <= {word_stage[2:0], word_done};
      if (word_done) begin
        word_bank <= row[0];
        word_top <= (row == 10'd0);
      end
    end
  end

  logic word_clk;

  clock_gate u_word_gate (
    .clk(clk),
    .enable(word_done),
    .test_enable(scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (column_mod3 == 2'd2) begin
      word_entries <= {prefix_sum, entry1, entry0};
    end else begin
      word_entries <= {42'd0, prefix_sum};
    end
    word_index <= column_div3;
    word_slot <= row_slot;
    word_above_slot <= above_slot;
  end

  // run-count pipeline, one cycle behind the word pipeline
  logic [4:0] count_stage;
  logic [20:0] count_valid;
  logic [3:0] count_index;
  logic [2:0] count_slot;
  logic [2:0] count_above_slot;
  logic count_bank;
  logic count_top;
  logic count_row_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_stage <= 5'd0;
      count_bank <= 1'b0;
      count_top <= 1'b1;
      count_row_end <= 1'b0;
    end else begin
      count_stage <= {count_stage[3:0], group_done};
      if (group_done) begin
        count_bank <= row[0];
        count_top <= (row == 10'd0);
        count_row_end <= last_column;
      end
    end
  end

  logic group_clk;

  clock_gate u_group_gate (
    .clk(clk),
    .enable(group_done),
    .test_enable(scan_en),
    .gated_clk(group_clk)
  );

  always_ff @(posedge group_clk) begin
    // columns 262 to 272 of the last group are empty
    count_valid <= valid_bits_next & (last_column ? 21'h0003FF : 21'h1FFFFF);
    count_index <= column_div21;
    count_slot <= row_slot;
    count_above_slot <= above_slot;
  end

  // sums against the row above, registered before they go to the bank
  logic [62:0] above_word;
  logic [62:0] above_count;
  logic [62:0] word_sum;
  logic [62:0] count_sum;
  logic [62:0] write_data;

  assign above_word = word_top ? 63'd0 : (word_bank ? bank_rdata[0][62:0] : bank_rdata[1][62:0]);
  assign above_count = count_top ? 63'd0 : (count_bank ? bank_rdata[0][62:0] : bank_rdata[1][62:0]);

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      word_sum[21*k +: 21] = word_entries[21*k +: 21] + above_word[21*k +: 21];
    end
    for (int k = 0; k < 21; k++) begin
      if (!count_valid[k]) begin
        count_sum[3*k +: 3] = 3'd0;
      end else if (above_count[3*k +: 3] == 3'd7) begin
        count_sum[3*k +: 3] = 3'd7;
      end else begin
        count_sum[3*k +: 3] = above_count[3*k +: 3] + 3'd1;
      end
    end
  end

  logic [8:0] write_address;
  logic write_bank;

  always_ff @(posedge clk) begin
    if (word_stage[2]) begin
      write_data <= word_sum;
      write_address <= word_address(word_slot, word_index);
      write_bank <= word_bank;
    end else begin
      write_data <= count_sum;
      write_address <= count_address(count_slot, count_index);
      write_bank <= count_bank;
    end
  end

  // bank accesses
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      logic word_read;
      logic word_write;
      logic count_read;
      logic count_write;
      word_read = word_stage[0] && !word_top && (word_bank != b[0]);
      count_read = count_stage[1] && !count_top && (count_bank != b[0]);
      word_write = word_stage[3] && (write_bank == b[0]);
      count_write = count_stage[4] && (write_bank == b[0]);
      bld_req[b] = word_read || count_read || word_write || count_write;
      bld_write[b] = word_write || count_write;
      if (word_read) begin
        bld_addr[b] = word_address(word_above_slot, word_index);
      end else if (count_read) begin
        bld_addr[b] = count_address(count_above_slot, count_index);
      end else begin
        bld_addr[b] = write_address;
      end
      bld_wdata[b] = {1'b0, write_data};
    end
  end

  // complete rows of the current frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rows_written <= 11'd0;
    end else if (frame_start) begin
      rows_written <= 11'd0;
    end else if (count_stage[4] && count_row_end) begin
      rows_written <= rows_written + 11'd1;
    end
  end

endmodule
