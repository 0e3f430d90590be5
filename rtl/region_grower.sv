module region_grower
  import barbtail_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic [14:0] depth_step,
  input  logic pair_en,

  input  logic cls_valid,
  output logic cls_ready,
  // verilator lint_off UNUSEDSIGNAL
  input  cls_point_t cls_point,
  // verilator lint_on UNUSEDSIGNAL

  output logic frame_begin,
  output logic [5:0] frame_number,
  output logic frame_end,
  input  logic link_done,
  input  logic tables_done,

  output logic stat_update_valid,
  input  logic stat_update_ready,
  output stat_update_t stat_update,

  output logic merge_valid,
  input  logic merge_ready,
  output label_root_t merge_step,
  output logic merge_done,

  output logic own_last_valid,
  input  logic own_last_ready,
  output logic [23:0] own_last_record,
  output logic own_first_valid,
  input  logic own_first_ready,
  output logic [23:0] own_first_record,
  output logic [9:0] own_first_row,

  output logic labelmap_valid,
  input  logic labelmap_ready,
  output pkt_word_t labelmap_word,
  output logic labelmap_done,

  output logic [19:0] dropped_points
);

  // queued point, whose upper neighbour arrives two cycles after the row buffer read
  typedef struct packed {
    logic last;
    logic [9:0] y;
    logic [7:0] o;
    logic [1:0] cls;
    logic [14:0] depth;
    logic [15:0] height;
    logic left_similar;
    logic column_first;
    logic column_last;
  } entry_t;

  // row buffer word
  typedef struct packed {
    logic labeled;
    logic [8:0] label;
    logic [1:0] cls;
    logic [14:0] depth;
  } column_t;

  typedef enum logic [3:0] {
    S_RUN,
    S_CLOSE,
    S_LINK,
    S_READ,
    S_WAIT,
    S_CHECK,
    S_WAIT_PARENT,
    S_PARENT,
    S_EMIT,
    S_DRAIN
  } state_t;

  typedef enum logic [1:0] {
    CHASE_IDLE,
    CHASE_WAIT,
    CHASE_CHECK
  } chase_t;

  localparam int QUEUE_DEPTH = 4;

  state_t state;
  chase_t chase_state;

  // memories
  logic row_enable;
  logic row_write;
  logic [7:0] row_addr;
  logic [31:0] row_wdata;
  // verilator lint_off UNUSEDSIGNAL
  logic [31:0] row_rdata;
  // verilator lint_on UNUSEDSIGNAL
  column_t row_q;
  logic eq_enable;
  logic eq_write;
  logic [8:0] eq_addr;
  logic [8:0] eq_wdata;
  // verilator lint_off UNUSEDSIGNAL
  logic [15:0] eq_rdata;
  // verilator lint_on UNUSEDSIGNAL
  logic [8:0] eq_q;

  // point queue
  logic tables_seen;
  logic frame_open;
  logic accept;
  entry_t entries [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] upper_ready;
  logic [QUEUE_DEPTH-1:0] upper_joins_queue;
  logic [8:0] upper_label_queue [QUEUE_DEPTH];
  logic [1:0] alloc_pointer;
  logic [1:0] issue_pointer;
  logic [1:0] head_pointer;
  logic [2:0] queued;
  logic [2:0] unissued;
  logic fetch_issue;
  logic [1:0] read_slot;
  logic [1:0] capture_slot;
  logic read_valid;
  logic capture_valid;
  logic [14:0] step;
  logic [1:0] previous_cls;
  logic [14:0] previous_depth;
  logic left_similar_in;
  // verilator lint_off UNUSEDSIGNAL
  entry_t issued;
  entry_t fetched;
  // verilator lint_on UNUSEDSIGNAL
  logic upper_joins_in;

  // decision
  logic decide;
  entry_t head;
  logic head_valid;
  logic [8:0] upper_label;
  logic left_labeled;
  logic [8:0] left_label;
  logic cache_valid;
  logic [8:0] cache_label;
  logic [8:0] cache_root;
  logic cache_hit;
  logic left_joins;
  logic upper_joins;
  logic both_join;
  logic left_smaller;
  logic merge;
  logic [8:0] merge_keep;
  logic [8:0] merge_drop;
  logic new_label;
  logic exhausted;
  logic create;
  logic drop;
  logic labeled;
  logic [8:0] label;
  logic [9:0] label_count;
  logic stat_free;
  logic first_free;
  logic last_free;
  logic outputs_free;
  logic [23:0] record;
  logic row_write_pending;
  logic [7:0] row_write_addr;
  column_t row_write_data;
  logic eq_write_pending;
  logic [8:0] eq_write_addr;
  logic [8:0] eq_write_data;
  logic [8:0] chase_label;
  logic chase_start;
  logic chase_step;

  // resolution
  logic [8:0] resolve_label;
  logic [8:0] final_label;
  logic [8:0] resolve_root;
  logic [8:0] emit_root;
  logic resolve_final;
  logic emit_ready;
  logic emit;
  logic word_complete;
  logic [1:0] map_position;
  logic [7:0] map_word_number;
  logic [2:0][8:0] map_roots;
  logic [2:0][8:0] map_roots_next;
  logic merge_final;
  logic map_final;
  logic parent_read;
  logic next_read;

  // depth difference within the step
  function automatic logic depth_close(input logic [14:0] a, input logic [14:0] b, input logic [14:0] limit);
    logic [14:0] difference;
    difference = (a >= b) ? (a - b) : (b - a);
    return difference <= limit;
  endfunction

  // boundary depth in 16 mm units, saturated to 11 bits
  function automatic logic [10:0] depth16(input logic [14:0] depth);
    logic [11:0] rounded;
    rounded = 12'((16'(depth) + 16'd8) >> 4);
    return rounded[11] ? 11'd2047 : rounded[10:0];
  endfunction

  sram_256x32 u_row_buffer (
    .clk(clk),
    .enable(row_enable),
    .write(row_write),
    .addr(row_addr),
    .wdata(row_wdata),
    .rdata(row_rdata)
  );

  sram_512x16 u_equivalence (
    .clk(clk),
    .enable(eq_enable),
    .write(eq_write),
    .addr(eq_addr),
    .wdata({7'd0, eq_wdata}),
    .rdata(eq_rdata)
  );

  // read data is captured in the cycle after an access, since the macro outputs change only then
  logic row_accessed;
  logic eq_accessed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_accessed <= 1'b0;
      eq_accessed <= 1'b0;
    end else begin
      row_accessed <= row_enable;
      eq_accessed <= eq_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (row_accessed) begin
      row_q <= row_rdata[26:0];
    end
    if (eq_accessed) begin
      eq_q <= eq_rdata[8:0];
    end
  end

  // the first point of a frame waits for the previous frame's tables. Only a first point can be
  // offered between frames, so the hold does not look at the point data.
  assign cls_ready = (state == S_RUN) && (queued != 3'(QUEUE_DEPTH)) && (frame_open || tables_seen);
  assign accept = cls_valid && cls_ready;
  assign frame_begin = accept && cls_point.first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tables_seen <= 1'b1;
      frame_open <= 1'b0;
      frame_number <= '0;
    end else begin
      if (frame_begin) begin
        frame_open <= 1'b1;
      end else if (accept && cls_point.last) begin
        frame_open <= 1'b0;
      end
      if (frame_begin) begin
        tables_seen <= 1'b0;
        frame_number <= cls_point.frame;
      end else if (tables_done) begin
        tables_seen <= 1'b1;
      end
    end
  end

  // the step is taken one cycle late to keep frame_begin out of the compare. The first point of a
  // frame has no left neighbour, and every later compare sees the new value.
  always_ff @(posedge clk) begin
    step <= depth_step;
  end

  assign left_similar_in = (cls_point.o != 8'd0) && (cls_point.cls != CLASS_INVALID)
    && (cls_point.cls == previous_cls) && depth_close(cls_point.depth, previous_depth, step);

  assign fetch_issue = (unissued != 3'd0) && (state == S_RUN) && !row_write_pending;

  assign issued = entries[issue_pointer];
  assign fetched = entries[capture_slot];
  assign upper_joins_in = (fetched.y != 10'd0) && row_q.labeled && (row_q.cls == fetched.cls)
    && (fetched.cls != CLASS_INVALID) && depth_close(fetched.depth, row_q.depth, step);

  logic accept_clk;

  clock_gate u_accept_gate (
    .clk(clk),
    .enable(accept),
    .test_enable(scan_en),
    .gated_clk(accept_clk)
  );

  always_ff @(posedge accept_clk) begin
    previous_cls <= cls_point.cls;
    previous_depth <= cls_point.depth;
  end

  for (genvar k = 0; k < QUEUE_DEPTH; k++) begin : g_entry
    logic entry_take;
    logic entry_clk;
    entry_t entry;

    assign entry_take = accept && (alloc_pointer == 2'(k));

    clock_gate u_entry_gate (
      .clk(clk),
      .enable(entry_take),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {cls_point.last, cls_point.y, cls_point.o, cls_point.cls, cls_point.depth,
                cls_point.height, left_similar_in, cls_point.o == 8'd0, cls_point.o == 8'd255};
    end

    assign entries[k] = entry;
  end

  always_ff @(posedge clk) begin
    if (capture_valid) begin
      upper_joins_queue[capture_slot] <= upper_joins_in;
      upper_label_queue[capture_slot] <= row_q.label;
    end
    read_slot <= issue_pointer;
    capture_slot <= read_slot;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_pointer <= '0;
      issue_pointer <= '0;
      head_pointer <= '0;
      queued <= '0;
      unissued <= '0;
      read_valid <= 1'b0;
      capture_valid <= 1'b0;
      upper_ready <= '0;
    end else begin
      if (accept) begin
        alloc_pointer <= alloc_pointer + 2'd1;
      end
      if (fetch_issue) begin
        issue_pointer <= issue_pointer + 2'd1;
      end
      if (decide) begin
        head_pointer <= head_pointer + 2'd1;
      end
      queued <= queued + 3'(accept) - 3'(decide);
      unissued <= unissued + 3'(accept) - 3'(fetch_issue);
      read_valid <= fetch_issue;
      capture_valid <= read_valid;
      if (accept) begin
        upper_ready[alloc_pointer] <= 1'b0;
      end
      if (capture_valid) begin
        upper_ready[capture_slot] <= 1'b1;
      end
    end
  end

  // decision on the queue head
  assign head = entries[head_pointer];
  assign head_valid = (queued != 3'd0) && upper_ready[head_pointer];
  assign upper_label = upper_label_queue[head_pointer];
  assign cache_hit = cache_valid && (cache_label == upper_label);

  assign left_joins = head.left_similar && left_labeled;
  assign upper_joins = upper_joins_queue[head_pointer];
  assign both_join = left_joins && upper_joins;
  assign left_smaller = left_label < cache_root;
  assign merge = both_join && (left_label != cache_root);
  assign merge_keep = left_smaller ? left_label : cache_root;
  assign merge_drop = left_smaller ? cache_root : left_label;
  assign new_label = !left_joins && !upper_joins && (head.cls != CLASS_INVALID);
  assign exhausted = label_count[9];
  assign create = new_label && !exhausted;
  assign drop = new_label && exhausted;
  assign labeled = left_joins || upper_joins || create;

  always_comb begin
    if (both_join) begin
      label = merge_keep;
    end else if (left_joins) begin
      label = left_label;
    end else if (upper_joins) begin
      label = cache_root;
    end else begin
      label = label_count[8:0];
    end
  end

  assign stat_free = !stat_update_valid || stat_update_ready;
  assign first_free = !own_first_valid || own_first_ready;
  assign last_free = !own_last_valid || own_last_ready;
  assign outputs_free = stat_free && (!head.column_first || !pair_en || first_free)
    && (!head.column_last || last_free);

  assign decide = (state == S_RUN) && head_valid && (!upper_joins || cache_hit) && outputs_free;

  assign record = {(head.y == 10'd0) ? BND_FIRST_ROW : BND_ROW,
                   labeled ? {label, head.cls, depth16(head.depth)} : 22'd0};

  // pending memory writes of the last decision, served ahead of reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_write_pending <= 1'b0;
      eq_write_pending <= 1'b0;
      left_labeled <= 1'b0;
      label_count <= '0;
      dropped_points <= '0;
    end else begin
      row_write_pending <= decide;
      eq_write_pending <= decide && (create || merge);
      if (decide) begin
        left_labeled <= labeled;
        label_count <= label_count + 10'(create);
      end else if (frame_begin) begin
        label_count <= '0;
      end
      if (decide && drop && (dropped_points != 20'hFFFFF)) begin
        dropped_points <= dropped_points + 20'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    row_write_addr <= head.o;
    row_write_data <= {labeled, label, head.cls, head.depth};
    eq_write_addr <= create ? label_count[8:0] : merge_drop;
    eq_write_data <= create ? label_count[8:0] : merge_keep;
    if (decide) begin
      left_label <= label;
    end
  end

  // root cache for the upper label, kept current across merges
  assign chase_start = (state == S_RUN) && (chase_state == CHASE_IDLE) && head_valid
    && upper_joins && !cache_hit && !eq_write_pending;
  assign chase_step = (chase_state == CHASE_CHECK) && (eq_q != chase_label);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chase_state <= CHASE_IDLE;
      cache_valid <= 1'b0;
    end else begin
      case (chase_state)
        CHASE_IDLE: begin
          if (chase_start) begin
            chase_state <= CHASE_WAIT;
          end
        end
        CHASE_WAIT: begin
          chase_state <= CHASE_CHECK;
        end
        default: begin
          if (chase_step) begin
            chase_state <= CHASE_WAIT;
          end else begin
            chase_state <= CHASE_IDLE;
          end
        end
      endcase
      if (frame_begin) begin
        cache_valid <= 1'b0;
      end else if ((chase_state == CHASE_CHECK) && !chase_step) begin
        cache_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (chase_start) begin
      chase_label <= upper_label;
    end else if (chase_step) begin
      chase_label <= eq_q;
    end
    if ((chase_state == CHASE_CHECK) && !chase_step) begin
      cache_label <= upper_label;
      cache_root <= chase_label;
    end else if (decide && merge && left_smaller) begin
      cache_root <= left_label;
    end
  end

  // resolution pass after the link is done
  assign resolve_final = (resolve_label == final_label);
  assign word_complete = (map_position == 2'd2) || resolve_final;
  assign emit_ready = (!merge_valid || merge_ready) && (!word_complete || !labelmap_valid || labelmap_ready);
  assign emit_root = (state == S_CHECK) ? eq_q : resolve_root;
  assign emit = ((state == S_CHECK) && (eq_q == resolve_label) && emit_ready)
    || ((state == S_EMIT) && emit_ready);
  assign parent_read = (state == S_CHECK) && (eq_q != resolve_label);
  assign next_read = emit && !resolve_final;

  always_comb begin
    map_roots_next = map_roots;
    map_roots_next[map_position] = emit_root;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= S_RUN;
      frame_end <= 1'b0;
      merge_done <= 1'b0;
      labelmap_done <= 1'b0;
    end else begin
      frame_end <= 1'b0;
      merge_done <= merge_valid && merge_ready && merge_final;
      labelmap_done <= labelmap_valid && labelmap_ready && map_final;
      case (state)
        S_RUN: begin
          if (decide && head.last) begin
            state <= S_CLOSE;
          end
        end
        S_CLOSE: begin
          if (!stat_update_valid && !own_first_valid && !own_last_valid && !eq_write_pending) begin
            frame_end <= 1'b1;
            state <= S_LINK;
          end
        end
        S_LINK: begin
          if (link_done) begin
            if (label_count == 10'd0) begin
              merge_done <= 1'b1;
              labelmap_done <= 1'b1;
              state <= S_RUN;
            end else begin
              state <= S_READ;
            end
          end
        end
        S_READ: begin
          state <= S_WAIT;
        end
        S_WAIT: begin
          state <= S_CHECK;
        end
        S_CHECK: begin
          if (parent_read) begin
            state <= S_WAIT_PARENT;
          end else if (emit && resolve_final) begin
            state <= S_DRAIN;
          end else if (emit) begin
            state <= S_WAIT;
          end else begin
            state <= S_EMIT;
          end
        end
        S_WAIT_PARENT: begin
          state <= S_PARENT;
        end
        S_PARENT: begin
          state <= S_EMIT;
        end
        S_EMIT: begin
          if (emit && resolve_final) begin
            state <= S_DRAIN;
          end else if (emit) begin
            state <= S_WAIT;
          end
        end
        default: begin
          if (!merge_valid && !labelmap_valid) begin
            state <= S_RUN;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == S_LINK) begin
      resolve_label <= '0;
      final_label <= 9'(label_count - 10'd1);
    end else if (next_read) begin
      resolve_label <= resolve_label + 9'd1;
    end
    if (state == S_CHECK || state == S_PARENT) begin
      resolve_root <= eq_q;
    end
  end

  // label map words
  logic map_step;
  logic map_clk;

  assign map_step = (state == S_LINK) || emit;

  clock_gate u_map_gate (
    .clk(clk),
    .enable(map_step),
    .test_enable(scan_en),
    .gated_clk(map_clk)
  );

  always_ff @(posedge map_clk) begin
    if (state == S_LINK) begin
      map_position <= '0;
      map_word_number <= '0;
      map_roots <= '0;
    end else if (word_complete) begin
      map_position <= '0;
      map_word_number <= map_word_number + 8'd1;
      map_roots <= '0;
    end else begin
      map_position <= map_position + 2'd1;
      map_roots <= map_roots_next;
    end
  end

  // output slots
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_update_valid <= 1'b0;
      own_first_valid <= 1'b0;
      own_last_valid <= 1'b0;
      merge_valid <= 1'b0;
      labelmap_valid <= 1'b0;
    end else begin
      if (decide && labeled) begin
        stat_update_valid <= 1'b1;
      end else if (stat_update_ready) begin
        stat_update_valid <= 1'b0;
      end
      if (decide && head.column_first && pair_en) begin
        own_first_valid <= 1'b1;
      end else if (own_first_ready) begin
        own_first_valid <= 1'b0;
      end
      if (decide && head.column_last) begin
        own_last_valid <= 1'b1;
      end else if (own_last_ready) begin
        own_last_valid <= 1'b0;
      end
      if (emit) begin
        merge_valid <= 1'b1;
      end else if (merge_ready) begin
        merge_valid <= 1'b0;
      end
      if (emit && word_complete) begin
        labelmap_valid <= 1'b1;
      end else if (labelmap_ready) begin
        labelmap_valid <= 1'b0;
      end
    end
  end

  // slot data loads on a decision that finds the slot free, the only cycle that raises its valid
  logic stat_clk;
  logic first_clk;
  logic last_clk;
  logic emit_clk;
  logic word_emit;
  logic word_clk;

  assign word_emit = emit && word_complete;

  clock_gate u_stat_gate (
    .clk(clk),
    .enable(stat_free && decide),
    .test_enable(scan_en),
    .gated_clk(stat_clk)
  );

  clock_gate u_first_gate (
    .clk(clk),
    .enable(first_free && decide),
    .test_enable(scan_en),
    .gated_clk(first_clk)
  );

  clock_gate u_last_gate (
    .clk(clk),
    .enable(last_free && decide),
    .test_enable(scan_en),
    .gated_clk(last_clk)
  );

  clock_gate u_emit_gate (
    .clk(clk),
    .enable(emit),
    .test_enable(scan_en),
    .gated_clk(emit_clk)
  );

  clock_gate u_word_gate (
    .clk(clk),
    .enable(word_emit),
    .test_enable(scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge stat_clk) begin
    stat_update.create <= create;
    stat_update.label <= label;
    stat_update.cls <= head.cls;
    stat_update.o <= head.o;
    stat_update.y <= head.y;
    stat_update.depth <= head.depth;
    stat_update.height <= head.height;
  end

  always_ff @(posedge first_clk) begin
    own_first_record <= record;
    own_first_row <= head.y;
  end

  always_ff @(posedge last_clk) begin
    own_last_record <= record;
  end

  always_ff @(posedge emit_clk) begin
    merge_step.label <= resolve_label;
    merge_step.root <= emit_root;
    merge_final <= resolve_final;
  end

  always_ff @(posedge word_clk) begin
    labelmap_word.last <= (map_word_number[3:0] == 4'd15) || resolve_final;
    labelmap_word.frame <= frame_number;
    labelmap_word.index <= {7'd0, map_word_number[7:4], 4'd0};
    labelmap_word.data <= {4'd0, map_roots_next};
    map_final <= resolve_final;
  end

  // memory ports
  always_comb begin
    row_enable = row_write_pending || fetch_issue;
    row_write = row_write_pending;
    row_addr = row_write_pending ? row_write_addr : issued.o;
    row_wdata = {5'd0, row_write_data};
  end

  always_comb begin
    eq_enable = 1'b0;
    eq_write = 1'b0;
    eq_addr = resolve_label;
    eq_wdata = eq_q;
    if (eq_write_pending) begin
      eq_enable = 1'b1;
      eq_write = 1'b1;
      eq_addr = eq_write_addr;
      eq_wdata = eq_write_data;
    end else if (chase_start) begin
      eq_enable = 1'b1;
      eq_addr = upper_label;
    end else if (chase_step || parent_read) begin
      eq_enable = 1'b1;
      eq_addr = eq_q;
    end else if (state == S_PARENT) begin
      eq_enable = 1'b1;
      eq_write = 1'b1;
    end else if (state == S_READ) begin
      eq_enable = 1'b1;
    end else if (next_read) begin
      eq_enable = 1'b1;
      eq_addr = resolve_label + 9'd1;
    end
  end

endmodule
