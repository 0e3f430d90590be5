module chain_boundary
  import barbtail_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  // the restart record needs no configuration, so cfg_valid is not used here
  // verilator lint_off UNUSEDSIGNAL
  input  logic cfg_valid,
  // verilator lint_on UNUSEDSIGNAL
  input  logic pair_en,
  // depth_step takes next_depth_step after frame_begin, and the pair test uses their 16 mm units only
  // verilator lint_off UNUSEDSIGNAL
  input  logic [14:0] depth_step,
  input  logic [14:0] next_depth_step,
  // verilator lint_on UNUSEDSIGNAL
  input  logic index_rst_n,
  input  logic sof_taken,
  input  logic frame_begin,
  input  logic [5:0] frame_number,
  input  logic frame_end,
  output logic link_done,

  input  logic west_bnd_valid,
  input  logic [23:0] west_bnd_data,
  output logic west_bnd_ready,

  output logic east_bnd_valid,
  output logic [23:0] east_bnd_data,
  input  logic east_bnd_ready,

  input  logic own_last_valid,
  output logic own_last_ready,
  input  logic [23:0] own_last_record,

  input  logic own_first_valid,
  output logic own_first_ready,
  // the kept records need no type
  // verilator lint_off UNUSEDSIGNAL
  input  logic [23:0] own_first_record,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [9:0] own_first_row,

  output logic pair_valid,
  input  logic pair_ready,
  output pkt_word_t pair_word,

  output logic [15:0] lost_links
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT_FIRST,
    LIVE,
    DEAD
  } link_state_t;

  typedef struct packed {
    logic [9:0] row;
    logic [8:0] label;
    logic [1:0] cls;
    logic [10:0] depth;
  } own_entry_t;

  // east port: restart record first, then the last-column records
  logic east_valid;
  logic [23:0] east_data;
  logic skid_valid;
  logic [23:0] skid_data;
  logic restart_pending;
  logic [5:0] drop_count;
  logic east_load;
  logic own_last_take;
  // what the east register holds, for the frame indices, so that the port registers drive their pins alone
  logic east_first;
  logic east_restart;
  logic [5:0] east_count;

  assign east_load = !east_valid || east_bnd_ready;
  assign own_last_ready = !skid_valid && !restart_pending;
  assign own_last_take = own_last_valid && own_last_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      east_valid <= 1'b0;
      east_data <= '0;
      east_first <= 1'b0;
      east_restart <= 1'b0;
      east_count <= '0;
      skid_valid <= 1'b0;
      skid_data <= '0;
      restart_pending <= 1'b1;
    end else begin
      if (east_load) begin
        east_first <= 1'b0;
        east_restart <= 1'b0;
        if (restart_pending) begin
          east_valid <= 1'b1;
          east_data <= {BND_RESTART, 16'd0, drop_count};
          east_restart <= 1'b1;
          east_count <= drop_count;
          restart_pending <= 1'b0;
        end else if (skid_valid) begin
          east_valid <= 1'b1;
          east_data <= skid_data;
          east_first <= skid_data[23:22] == BND_FIRST_ROW;
          skid_valid <= 1'b0;
        end else if (own_last_take) begin
          east_valid <= 1'b1;
          east_data <= own_last_record;
          east_first <= own_last_record[23:22] == BND_FIRST_ROW;
        end else begin
          east_valid <= 1'b0;
        end
      end else if (own_last_take) begin
        skid_valid <= 1'b1;
        skid_data <= own_last_record;
      end
    end
  end

  assign east_bnd_valid = east_valid;
  assign east_bnd_data = east_data;

  // west port register, one record every other cycle at most
  // A record is taken only once the link can use it in the cycle after, so that a record the link must not use
  // yet stays at the west neighbour, where a core reset of this instance cannot lose it.
  logic west_valid;
  logic [23:0] west_data;
  logic west_ready;
  logic west_done;
  logic west_take;
  logic west_usable;

  assign west_take = west_bnd_valid && west_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      west_valid <= 1'b0;
      west_ready <= 1'b0;
    end else begin
      if (west_take) begin
        west_valid <= 1'b1;
      end else if (west_done) begin
        west_valid <= 1'b0;
      end
      west_ready <= !west_take && (!west_valid || west_done) && west_bnd_valid && west_usable;
    end
  end

  always_ff @(posedge clk) begin
    if (west_take) begin
      west_data <= west_bnd_data;
    end
  end

  assign west_bnd_ready = west_ready;

  logic [1:0] west_type;
  logic [8:0] west_label;
  logic [1:0] west_class;
  logic [10:0] west_depth;

  assign west_type = west_data[23:22];
  assign west_label = west_data[21:13];
  assign west_class = west_data[12:11];
  assign west_depth = west_data[10:0];

  // own first-column records
  own_entry_t own_fifo [OWN_FIFO_DEPTH];
  logic [2:0] own_write;
  logic [2:0] own_read;
  logic [3:0] own_count;
  // only the row and label of the head, and the class and depth of the record after it, are read here
  // verilator lint_off UNUSEDSIGNAL
  own_entry_t own_head;
  own_entry_t head_after;
  // verilator lint_on UNUSEDSIGNAL
  own_entry_t own_entry_in;
  logic [3:0] count_kept;
  logic [3:0] count_taken;
  logic own_keep;
  logic own_push;
  logic own_pop;
  logic own_flush;
  link_state_t state;
  link_state_t state_next;
  logic [3:0] count_next;
  logic begin_dead;
  // records are kept from the frame start on, so the first one is never lost to the state change
  assign own_keep = pair_en && (state == WAIT_FIRST || state == LIVE || (frame_begin && !begin_dead));
  assign own_first_ready = !own_keep || (own_count != 4'(OWN_FIFO_DEPTH));
  assign own_push = own_first_valid && own_first_ready && own_keep;
  assign own_head = own_fifo[own_read];
  assign head_after = own_fifo[own_read + 3'd1];
  assign own_entry_in = {own_first_row, own_first_record[21:0]};
  assign count_kept = own_push ? own_count + 4'd1 : own_count;
  assign count_taken = own_push ? own_count : own_count - 4'd1;

  for (genvar k = 0; k < OWN_FIFO_DEPTH; k++) begin : g_own
    logic own_take;
    logic own_clk;
    own_entry_t own_entry;

    assign own_take = own_push && (own_write == 3'(k));

    clock_gate u_own_gate (
      .clk(clk),
      .enable(own_take),
      .test_enable(scan_en),
      .gated_clk(own_clk)
    );

    always_ff @(posedge own_clk) begin
      own_entry <= own_entry_in;
    end

    assign own_fifo[k] = own_entry;
  end

  assign count_next = own_flush ? 4'd0 : own_pop ? count_taken : count_kept;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      own_write <= '0;
      own_read <= '0;
      own_count <= '0;
    end else if (own_flush) begin
      own_write <= '0;
      own_read <= '0;
      own_count <= '0;
    end else begin
      if (own_push) begin
        own_write <= own_write + 3'd1;
      end
      if (own_pop) begin
        own_read <= own_read + 3'd1;
      end
      own_count <= count_next;
    end
  end

  // head copy
  // The copy of own_fifo[own_read] holds only while own_count is not 0, when the pair test reads it, so a flush
  // leaves it alone.
  logic [10:0] head_depth;
  logic [1:0] head_class;
  logic head_bypass;
  logic [12:0] stay_head;
  logic [12:0] step_head;

  assign head_bypass = own_push && own_write == own_read;
  assign stay_head = head_bypass ? {own_entry_in.cls, own_entry_in.depth} : {head_class, head_depth};
  assign step_head = (own_push && own_write == own_read + 3'd1)
                     ? {own_entry_in.cls, own_entry_in.depth}
                     : {head_after.cls, head_after.depth};

  always_ff @(posedge clk) begin
    {head_class, head_depth} <= own_pop ? step_head : stay_head;
  end

  // head bounds
  // Register the depth bounds of the head a cycle ahead, for the step of that cycle, so that the pair test is two
  // compares. A pop leaves the west register empty for a cycle, so the bounds of a new head may come a cycle late.
  // frame_begin and own_push arrive late, so every candidate is summed ahead of their selects.
  function automatic logic [21:0] reach(input logic [10:0] depth, input logic [10:0] step);
    logic [11:0] low;
    logic [11:0] high;
    low = {1'b0, depth} - {1'b0, step};
    high = {1'b0, depth} + {1'b0, step};
    return {low[11] ? 11'd0 : low[10:0], high[11] ? 11'h7ff : high[10:0]};
  endfunction

  logic [21:0] reach_kept;
  logic [21:0] reach_kept_next;
  logic [21:0] reach_pushed;
  logic [21:0] reach_pushed_next;
  logic [10:0] head_low;
  logic [10:0] head_high;

  assign reach_kept = reach(head_depth, depth_step[14:4]);
  assign reach_kept_next = reach(head_depth, next_depth_step[14:4]);
  assign reach_pushed = reach(own_entry_in.depth, depth_step[14:4]);
  assign reach_pushed_next = reach(own_entry_in.depth, next_depth_step[14:4]);

  always_ff @(posedge clk) begin
    if (frame_begin) begin
      {head_low, head_high} <= head_bypass ? reach_pushed_next : reach_kept_next;
    end else begin
      {head_low, head_high} <= head_bypass ? reach_pushed : reach_kept;
    end
  end

  // pair test
  logic match;

  assign match = west_class != CLASS_INVALID && west_class == head_class
                 && west_depth >= head_low && west_depth <= head_high;

  // held pair and pair output
  logic held_valid;
  logic [27:0] held_data;
  logic [14:0] held_number;
  logic [5:0] held_frame;
  logic [14:0] pair_count;
  logic pair_pending;
  logic [14:0] pair_number;
  logic out_valid;
  pkt_word_t out_word;
  logic out_free;
  logic pair_space;
  logic pair_fire;
  logic flushing;
  logic held_move;
  logic held_last;

  assign out_free = !out_valid || pair_ready;
  assign pair_space = !held_valid || out_free;
  assign held_last = held_number[3:0] == 4'd15;
  assign held_move = held_valid && out_free && (held_last || pair_fire || flushing);

  // pair_count trails by the pair in pair_pending, so that no increment follows the pair test
  assign pair_number = pair_count + 15'(pair_pending);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held_data <= '0;
      held_number <= '0;
      held_frame <= '0;
      pair_count <= '0;
      pair_pending <= 1'b0;
      out_valid <= 1'b0;
      out_word <= '0;
    end else begin
      if (held_move) begin
        out_valid <= 1'b1;
        out_word.last <= held_last || !pair_fire;
        out_word.frame <= held_frame;
        out_word.index <= {held_number[14:4], 4'd0};
        out_word.data <= {3'd0, held_data};
      end else if (pair_ready) begin
        out_valid <= 1'b0;
      end
      if (pair_fire) begin
        held_valid <= 1'b1;
        held_data <= {own_head.row, west_label, own_head.label};
        held_number <= pair_number;
        held_frame <= frame_number;
      end else if (held_move) begin
        held_valid <= 1'b0;
      end
      pair_count <= pair_number;
      pair_pending <= pair_fire;
      if (frame_begin) begin
        pair_count <= '0;
        pair_pending <= 1'b0;
      end
    end
  end

  assign pair_valid = out_valid;
  assign pair_word = out_word;

  // frame indices
  // The admission count, the count of own frames reported east and the index of the next west first-row record
  // clear only at power-up. Each moves at a handshake that both ends see on the same edge, so a core reset at
  // either end leaves the two ends agreeing on the frames that the other has run. A frame is reported east by its
  // first-row record or by the count of a restart record.
  logic [5:0] admit_index;
  logic [5:0] sent_index;
  logic [5:0] west_index;
  logic east_first_taken;
  logic east_restart_taken;
  logic west_first_take;
  logic west_restart_take;
  logic restart_in_live;
  logic [5:0] frame_index;

  assign east_first_taken = east_first && east_bnd_ready;
  assign east_restart_taken = east_restart && east_bnd_ready;
  assign west_first_take = west_take && west_bnd_data[23:22] == BND_FIRST_ROW;
  assign west_restart_take = west_take && west_bnd_data[23:22] == BND_RESTART;

  always_ff @(posedge clk or negedge index_rst_n) begin
    if (!index_rst_n) begin
      admit_index <= '0;
      sent_index <= '0;
      west_index <= '0;
    end else begin
      if (sof_taken) begin
        admit_index <= admit_index + 6'd1;
      end
      if (east_first_taken) begin
        sent_index <= sent_index + 6'd1;
      end else if (east_restart_taken) begin
        sent_index <= sent_index + east_count;
      end
      if (west_first_take) begin
        west_index <= west_index + 6'd1;
      end else if (west_restart_take) begin
        west_index <= west_index + west_bnd_data[5:0];
      end
    end
  end

  // the restart record counts the admitted frames that no first-row record and no earlier restart record reported
  assign drop_count = admit_index - sent_index;

  // own frames since the core reset
  logic index_fixed;
  logic [5:0] next_index;
  logic [5:0] begin_index;

  assign begin_index = index_fixed ? next_index : admit_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index_fixed <= 1'b0;
      next_index <= '0;
      frame_index <= '0;
    end else begin
      if (!index_fixed) begin
        index_fixed <= sof_taken;
        next_index <= admit_index;
      end else if (frame_begin) begin
        next_index <= next_index + 6'd1;
      end
      if (frame_begin) begin
        frame_index <= begin_index;
      end
    end
  end

  function automatic logic earlier(input logic [5:0] index, input logic [5:0] reference);
    return 6'(index - reference) >= 6'd32;
  endfunction

  // a frame before the west's next first-row record was dropped by the west, so it
  // begins in DEAD

  assign begin_dead = earlier(begin_index, west_index);

  // index of the first-row record in the west register
  logic [5:0] west_first_index;

  always_ff @(posedge clk) begin
    if (west_take) begin
      west_first_index <= west_index;
    end
  end

  // link state and west records
  logic ending;
  logic ending_next;
  logic closing;
  logic pairing;
  logic first_dropped;
  logic [5:0] reference;
  logic first_late;

  assign reference = state == IDLE ? begin_index : frame_index;
  assign first_late = earlier(west_first_index, reference) || (state == DEAD && west_first_index == frame_index);

  always_comb begin
    west_done = 1'b0;
    pairing = 1'b0;
    first_dropped = 1'b0;
    restart_in_live = 1'b0;
    if (west_valid) begin
      case (west_type)
        BND_FIRST_ROW: begin
          // a frame end in the cycle of the take closes the frame without this record
          if (first_late) begin
            west_done = 1'b1;
          end else if (state == WAIT_FIRST) begin
            if (ending || !pair_en) begin
              west_done = 1'b1;
              first_dropped = 1'b1;
            end else if (own_count != 4'd0) begin
              pairing = 1'b1;
              west_done = !match || pair_space;
            end
          end
        end
        BND_ROW: begin
          if (state == LIVE && pair_en) begin
            if (own_count != 4'd0) begin
              pairing = 1'b1;
              west_done = !match || pair_space;
            end
          end else begin
            west_done = 1'b1;
          end
        end
        BND_RESTART: begin
          west_done = 1'b1;
          restart_in_live = pair_en && (state == LIVE || state == WAIT_FIRST);
        end
        default: begin
          west_done = 1'b1;
        end
      endcase
    end
  end

  assign pair_fire = pairing && match && pair_space;
  assign own_pop = pairing && west_done;

  // frame end: in LIVE every own record is paired first, otherwise the rest is dropped
  assign flushing = ending && (state != LIVE || own_count == 4'd0);
  assign closing = flushing && !held_valid && !out_valid;
  assign own_flush = restart_in_live || (ending && state != LIVE);
  assign ending_next = frame_end || (ending && !closing);

  always_comb begin
    state_next = state;
    if (frame_begin) begin
      state_next = link_state_t'(begin_dead ? DEAD : WAIT_FIRST);
    end else if (closing) begin
      state_next = IDLE;
    end else if (restart_in_live) begin
      state_next = DEAD;
    end else if (state == WAIT_FIRST && ((pairing && west_done) || (first_dropped && !ending))) begin
      state_next = LIVE;
    end
  end

  // whether the record at the port can be used once taken, judged on the state of the next cycle
  logic [5:0] frame_index_next;
  logic [5:0] reference_next;
  logic first_late_next;

  assign frame_index_next = frame_begin ? begin_index : frame_index;
  assign reference_next = state_next == IDLE ? begin_index : frame_index_next;
  assign first_late_next = earlier(west_index, reference_next)
                           || (state_next == DEAD && west_index == frame_index_next);

  always_comb begin
    case (west_bnd_data[23:22])
      BND_FIRST_ROW: west_usable = first_late_next
                                   || (state_next == WAIT_FIRST && west_index == frame_index_next
                                       && !ending_next && (!pair_en || count_next != 4'd0));
      BND_ROW: west_usable = state_next != LIVE || !pair_en || count_next != 4'd0;
      default: west_usable = 1'b1;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      ending <= 1'b0;
      link_done <= 1'b0;
      lost_links <= '0;
    end else begin
      link_done <= closing;
      ending <= ending_next;
      state <= state_next;
      if ((restart_in_live || (frame_begin && begin_dead && pair_en)) && lost_links != 16'hFFFF) begin
        lost_links <= lost_links + 16'd1;
      end
    end
  end

endmodule
