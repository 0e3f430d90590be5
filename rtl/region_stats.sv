module region_stats
  import barbtail_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic [5:0] frame_number,

  input  logic stat_update_valid,
  output logic stat_update_ready,
  input  stat_update_t stat_update,

  input  logic merge_valid,
  output logic merge_ready,
  input  label_root_t merge_step,
  input  logic merge_done,
  input  logic labelmap_done,

  output logic table_valid,
  input  logic table_ready,
  output pkt_word_t table_word,
  output logic tables_done,
  output logic [15:0] frame_count
);

  // statistics record, {stats_a[61:0], stats_b[45:0]}
  typedef struct packed {
    logic merged;
    logic [1:0] cls;
    logic [9:0] vmin;
    logic [7:0] umax;
    logic [7:0] umin;
    logic [14:0] min_depth;
    logic [17:0] count;
    logic [35:0] height_sum;
    logic [9:0] vmax;
  } record_t;

  typedef enum logic [1:0] {
    OP_POINT,
    OP_MERGE,
    OP_MARK
  } op_t;

  typedef enum logic [2:0] {
    M_IDLE,
    M_WAIT_IDLE,
    M_WAIT,
    M_ADD,
    M_MARK
  } merge_state_t;

  typedef enum logic [2:0] {
    R_IDLE,
    R_WAIT,
    R_CHECK,
    R_EMIT,
    R_DONE
  } read_state_t;

  merge_state_t merge_state;
  read_state_t read_state;

  // banks
  logic bank_enable;
  logic bank_write;
  logic [8:0] bank_addr;
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0] bank_a_rdata;
  logic [63:0] bank_b_rdata;
  // verilator lint_on UNUSEDSIGNAL
  record_t captured;

  // update pipeline
  logic slot_free;
  logic fire_point;
  logic fire_merge;
  logic fire;
  logic [2:0] fired;
  logic pipeline_idle;
  logic merge_active;
  logic read_active;
  // The binary code is kept, because synthesis would otherwise recode this unreset register to one-hot, drop the
  // unread bit and give the other two bits new meanings under their old names.
  (* fsm_encoding = "none" *) op_t flight_op;
  stat_update_t flight_update;
  record_t point_record;
  // verilator lint_off UNUSEDSIGNAL
  record_t incoming;
  // verilator lint_on UNUSEDSIGNAL
  record_t old;
  record_t updated;
  record_t result;
  logic [8:0] result_label;
  logic bypass;
  logic read_needed;
  logic [8:0] fire_label;
  logic [12:0] height_low;
  logic [12:0] height_middle [2];
  logic [11:0] height_high [2];
  logic [35:0] height_sum;

  // merges
  logic [8:0] merge_label;
  logic [8:0] merge_root;
  logic merge_read;
  logic [9:0] label_count;
  logic [9:0] root_count;

  // readout
  record_t hold;
  logic merge_done_seen;
  logic labelmap_done_seen;
  logic read_start;
  logic [8:0] read_label;
  logic [8:0] emit_label;
  logic [8:0] record_number;
  logic [1:0] word_number;
  logic [8:0] final_label;
  logic [8:0] final_record;
  logic label_final;
  logic record_final;
  logic prefetch;
  logic [123:0] table_record;

  // both banks are always accessed together at the label address
  sram_512x64 u_bank_a (
    .clk(clk),
    .enable(bank_enable),
    .write(bank_write),
    .addr(bank_addr),
    .wdata({2'd0, result[107:46]}),
    .rdata(bank_a_rdata)
  );

  sram_512x64 u_bank_b (
    .clk(clk),
    .enable(bank_enable),
    .write(bank_write),
    .addr(bank_addr),
    .wdata({18'd0, result[45:0]}),
    .rdata(bank_b_rdata)
  );

  // the bank outputs change only after an access, so the record is captured in the cycle after one
  logic bank_accessed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_accessed <= 1'b0;
    end else begin
      bank_accessed <= bank_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (bank_accessed) begin
      captured <= {bank_a_rdata[61:0], bank_b_rdata[45:0]};
    end
  end

  // an operation reads its record when it fires, updates two cycles later and writes one cycle
  // after that. A fire is held off one and three cycles after another, so the port alternates
  // between reads and writes. Only an operation updating in the cycle of the fire can be newer
  // than the data read, and the bypass is decided then.
  assign slot_free = !fired[0] && !fired[2];
  assign merge_active = (merge_state != M_IDLE);
  assign read_active = (read_state != R_IDLE);
  assign stat_update_ready = slot_free && !merge_active && !read_active;
  assign fire_point = stat_update_valid && stat_update_ready;
  assign fire_merge = ((merge_state == M_ADD) || (merge_state == M_MARK)) && slot_free;
  assign fire = fire_point || fire_merge;
  assign pipeline_idle = (fired == 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fired <= '0;
    end else begin
      fired <= {fired[1:0], fire};
    end
  end

  logic fire_clk;

  clock_gate u_fire_gate (
    .clk(clk),
    .enable(fire),
    .test_enable(scan_en),
    .gated_clk(fire_clk)
  );

  always_ff @(posedge fire_clk) begin
    bypass <= fired[1] && (flight_update.label == fire_label);
    if (fire_point) begin
      flight_op <= OP_POINT;
      flight_update <= stat_update;
    end else begin
      flight_update <= '0;
      flight_update.label <= fire_label;
      if (merge_state == M_ADD) begin
        flight_op <= OP_MERGE;
      end else begin
        flight_op <= OP_MARK;
      end
    end
  end

  // update stage
  always_comb begin
    point_record.merged = 1'b0;
    point_record.cls = flight_update.cls;
    point_record.vmin = flight_update.y;
    point_record.umax = flight_update.o;
    point_record.umin = flight_update.o;
    point_record.min_depth = flight_update.depth;
    point_record.count = 18'd1;
    point_record.height_sum = 36'(signed'(flight_update.height));
    point_record.vmax = flight_update.y;
  end

  assign incoming = (flight_op == OP_POINT) ? point_record : hold;
  assign old = bypass ? result : captured;

  // carry-select height sum, to keep the 36-bit add short in the update loop
  assign height_low = {1'b0, old.height_sum[11:0]} + {1'b0, incoming.height_sum[11:0]};
  assign height_middle[0] = {1'b0, old.height_sum[23:12]} + {1'b0, incoming.height_sum[23:12]};
  assign height_middle[1] = {1'b0, old.height_sum[23:12]} + {1'b0, incoming.height_sum[23:12]} + 13'd1;
  assign height_high[0] = old.height_sum[35:24] + incoming.height_sum[35:24];
  assign height_high[1] = old.height_sum[35:24] + incoming.height_sum[35:24] + 12'd1;

  always_comb begin
    if (height_low[12]) begin
      height_sum = {height_high[height_middle[1][12]], height_middle[1][11:0], height_low[11:0]};
    end else begin
      height_sum = {height_high[height_middle[0][12]], height_middle[0][11:0], height_low[11:0]};
    end
  end

  always_comb begin
    updated = old;
    updated.count = old.count + incoming.count;
    updated.min_depth = (incoming.min_depth < old.min_depth) ? incoming.min_depth : old.min_depth;
    updated.umin = (incoming.umin < old.umin) ? incoming.umin : old.umin;
    updated.umax = (incoming.umax > old.umax) ? incoming.umax : old.umax;
    updated.vmin = (incoming.vmin < old.vmin) ? incoming.vmin : old.vmin;
    updated.vmax = (incoming.vmax > old.vmax) ? incoming.vmax : old.vmax;
    updated.height_sum = height_sum;
    if (flight_op == OP_MARK) begin
      updated = hold;
      updated.merged = 1'b1;
    end else if ((flight_op == OP_POINT) && flight_update.create) begin
      updated = point_record;
    end
  end

  logic result_clk;

  clock_gate u_result_gate (
    .clk(clk),
    .enable(fired[1]),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    result <= updated;
    result_label <= flight_update.label;
  end

  // frame-end merges add the label's record into its root and then mark the label merged
  assign merge_ready = !merge_active && !read_active;
  assign merge_read = (merge_state == M_WAIT_IDLE) && pipeline_idle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_state <= M_IDLE;
    end else begin
      case (merge_state)
        M_IDLE: begin
          if (merge_valid && merge_ready && (merge_step.label != merge_step.root)) begin
            merge_state <= M_WAIT_IDLE;
          end
        end
        M_WAIT_IDLE: begin
          if (merge_read) begin
            merge_state <= M_WAIT;
          end
        end
        M_WAIT: begin
          merge_state <= M_ADD;
        end
        M_ADD: begin
          if (fire_merge) begin
            merge_state <= M_MARK;
          end
        end
        default: begin
          if (fire_merge) begin
            merge_state <= M_IDLE;
          end
        end
      endcase
    end
  end

  logic merge_take;
  logic merge_clk;

  assign merge_take = merge_valid && merge_ready;

  clock_gate u_merge_gate (
    .clk(clk),
    .enable(merge_take),
    .test_enable(scan_en),
    .gated_clk(merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    merge_label <= merge_step.label;
    merge_root <= merge_step.root;
  end

  // table readout, one record per root label
  assign read_start = (read_state == R_IDLE) && merge_done_seen && labelmap_done_seen
    && !merge_active && pipeline_idle;
  assign label_final = (read_label == final_label);
  assign record_final = (record_number == final_record);
  assign prefetch = (read_state == R_CHECK) && !label_final;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_state <= R_IDLE;
      merge_done_seen <= 1'b0;
      labelmap_done_seen <= 1'b0;
      label_count <= '0;
      root_count <= '0;
      tables_done <= 1'b0;
      frame_count <= '0;
    end else begin
      tables_done <= 1'b0;
      if (merge_done) begin
        merge_done_seen <= 1'b1;
      end
      if (labelmap_done) begin
        labelmap_done_seen <= 1'b1;
      end
      if (merge_valid && merge_ready) begin
        label_count <= label_count + 10'd1;
        if (merge_step.label == merge_step.root) begin
          root_count <= root_count + 10'd1;
        end
      end
      case (read_state)
        R_IDLE: begin
          if (read_start && (root_count == 10'd0)) begin
            read_state <= R_DONE;
          end else if (read_start) begin
            read_state <= R_WAIT;
          end
        end
        R_WAIT: begin
          read_state <= R_CHECK;
        end
        R_CHECK: begin
          if (!captured.merged) begin
            read_state <= R_EMIT;
          end else if (label_final) begin
            read_state <= R_DONE;
          end else begin
            read_state <= R_WAIT;
          end
        end
        R_EMIT: begin
          if (table_ready && (word_number == 2'd3) && record_final) begin
            read_state <= R_DONE;
          end else if (table_ready && (word_number == 2'd3)) begin
            read_state <= R_CHECK;
          end
        end
        default: begin
          read_state <= R_IDLE;
          tables_done <= 1'b1;
          merge_done_seen <= 1'b0;
          labelmap_done_seen <= 1'b0;
          label_count <= '0;
          root_count <= '0;
          if (frame_count != 16'hFFFF) begin
            frame_count <= frame_count + 16'd1;
          end
        end
      endcase
    end
  end

  logic start_clk;
  logic hold_load;
  logic hold_clk;

  assign hold_load = ((read_state == R_CHECK) && !captured.merged) || (merge_state == M_ADD);

  clock_gate u_start_gate (
    .clk(clk),
    .enable(read_start),
    .test_enable(scan_en),
    .gated_clk(start_clk)
  );

  clock_gate u_hold_gate (
    .clk(clk),
    .enable(hold_load),
    .test_enable(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge start_clk) begin
    final_label <= 9'(label_count - 10'd1);
    final_record <= 9'(root_count - 10'd1);
  end

  always_ff @(posedge hold_clk) begin
    hold <= captured;
  end

  always_ff @(posedge clk) begin
    if (read_start) begin
      read_label <= '0;
      record_number <= '0;
    end else if (prefetch) begin
      read_label <= read_label + 9'd1;
    end
    if ((read_state == R_EMIT) && table_ready) begin
      word_number <= word_number + 2'd1;
      if (word_number == 2'd3) begin
        record_number <= record_number + 9'd1;
      end
    end
    if ((read_state == R_CHECK) && !captured.merged) begin
      emit_label <= read_label;
      word_number <= '0;
    end
  end

  assign table_record = {8'd0, hold.height_sum, hold.vmax, hold.vmin, hold.umax, hold.umin,
                         hold.min_depth, hold.count, hold.cls, emit_label};
  assign table_valid = (read_state == R_EMIT);
  assign table_word.last = (word_number == 2'd3) && ((record_number[1:0] == 2'd3) || record_final);
  assign table_word.frame = frame_number;
  assign table_word.index = {6'd0, record_number[8:2], 2'd0};
  assign table_word.data = table_record[31 * word_number +: 31];

  // bank port: pipeline write first, then pipeline reads, then merge and readout reads
  assign read_needed = fire_point ? !stat_update.create : (merge_state == M_ADD);

  always_comb begin
    if (fire_point) begin
      fire_label = stat_update.label;
    end else if (merge_state == M_ADD) begin
      fire_label = merge_root;
    end else begin
      fire_label = merge_label;
    end
  end

  always_comb begin
    bank_enable = 1'b0;
    bank_write = 1'b0;
    bank_addr = '0;
    if (fired[2]) begin
      bank_enable = 1'b1;
      bank_write = 1'b1;
      bank_addr = result_label;
    end else if (fire) begin
      bank_enable = read_needed;
      bank_addr = fire_label;
    end else if (merge_read) begin
      bank_enable = 1'b1;
      bank_addr = merge_label;
    end else if (read_start) begin
      bank_enable = 1'b1;
    end else if (prefetch) begin
      bank_enable = 1'b1;
      bank_addr = read_label + 9'd1;
    end
  end

endmodule
