module corner_cache
  import barbtail_pkg::*;
#(
  parameter int QUEUE_DEPTH = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic flush,
  input  logic expire,
  input  logic [2:0] expire_tag,

  // lanes 0 to 3 are integral words, lanes 4 and 5 the low and high run-count words
  input  logic lookup,
  input  logic [2:0] lookup_tag,
  input  logic [2:0] lookup_slot,
  input  logic [1:0] lookup_radius,
  input  logic [5:0][6:0] lane_word,
  input  logic [3:0][1:0] lane_field,
  input  logic [5:0] lane_pending,
  input  logic [5:0] lane_requested,
  output logic [5:0] lane_hit,
  output logic [3:0][20:0] lane_data,
  output logic [20:0] count_reach,
  output logic [5:0] lane_mark,

  input  logic stream_req,
  input  logic [2:0] stream_slot,
  input  logic [6:0] stream_word,
  output logic stream_taken,
  output logic stream_return,

  output logic sch_req,
  output logic [8:0] sch_addr,
  input  logic sch_grant,
  input  logic [62:0] rdata
);

  localparam int QUEUE_BITS = $clog2(QUEUE_DEPTH);

  typedef struct packed {
    logic fill;
    logic [2:0] tag;
    logic [1:0] radius;
    logic [2:0] slot;
    logic [6:0] word;
  } read_t;

  function automatic logic [8:0] ring_address(input logic [2:0] slot, input logic [6:0] word);
    logic [8:0] word_base;
    logic [8:0] count_base;
    case (slot)
      3'd0: begin
        word_base = 9'd0;
        count_base = 9'(COUNT_BASE);
      end
      3'd1: begin
        word_base = 9'(WORDS_PER_ROW);
        count_base = 9'(COUNT_BASE + COUNT_WORDS_PER_ROW);
      end
      3'd2: begin
        word_base = 9'(2 * WORDS_PER_ROW);
        count_base = 9'(COUNT_BASE + 2 * COUNT_WORDS_PER_ROW);
      end
      3'd3: begin
        word_base = 9'(3 * WORDS_PER_ROW);
        count_base = 9'(COUNT_BASE + 3 * COUNT_WORDS_PER_ROW);
      end
      default: begin
        word_base = 9'(4 * WORDS_PER_ROW);
        count_base = 9'(COUNT_BASE + 4 * COUNT_WORDS_PER_ROW);
      end
    endcase
    if (word < 7'(WORDS_PER_ROW)) begin
      return word_base + {2'b00, word};
    end
    return count_base + {2'b00, word} - 9'(WORDS_PER_ROW);
  endfunction

  // address fifo
  read_t [QUEUE_DEPTH-1:0] queue;
  logic [QUEUE_DEPTH-1:0] queue_valid;
  logic [QUEUE_BITS-1:0] queue_head;
  logic [QUEUE_BITS-1:0] queue_tail;
  logic queue_full;
  logic push;
  read_t push_entry;

  // reads in the bank, granted one and two cycles ago
  read_t [1:0] flight;
  logic [1:0] flight_valid;

  // word stores, integral words by word mod 2 and run-count words by group mod 2.
  // A run-count word is kept as the columns whose count reaches 2r+1, with r in
  // its tag, because r is fixed by the count row for every point of one row.
  // A returning word is seen in its return cycle through the bypass and in the
  // next cycle in its entry, and the two slots take turns every cycle, so a slot
  // waiting for it always finds it whatever replaces it later.
  logic [1:0] entry_valid;
  logic [1:0][2:0] entry_tag;
  logic [1:0][5:0] entry_word;
  logic [1:0][62:0] entry_data;
  logic [1:0] count_valid;
  logic [1:0][2:0] count_tag;
  logic [1:0][5:0] count_word;
  logic [1:0][1:0] count_radius;
  logic [1:0][20:0] count_store;

  assign queue_full = queue_valid[queue_tail];
  assign sch_req = queue_valid[queue_head];
  assign sch_addr = ring_address(queue[queue_head].slot, queue[queue_head].word);

  // lookup, with the word returning from the bank ahead of its entry
  logic fill_now;
  logic fill_count;
  logic [5:0] return_hit;
  logic [5:0] entry_hit;
  logic [20:0] return_reach;

  assign fill_now = flight_valid[1] && flight[1].fill;
  assign fill_count = (flight[1].word >= 7'(WORDS_PER_ROW));

  always_comb begin
    for (int i = 0; i < 21; i++) begin
      return_reach[i] = (rdata[3*i +: 3] >= {flight[1].radius, 1'b1});
    end
  end

  for (genvar l = 0; l < 4; l++) begin : g_word_lane
    logic e;
    logic [62:0] entry_selected;
    assign e = lane_word[l][0];
    assign entry_selected = entry_data[e];
    assign return_hit[l] = fill_now && (flight[1].tag == lookup_tag) && (flight[1].word == lane_word[l]);
    assign entry_hit[l] = entry_valid[e] && (entry_tag[e] == lookup_tag) && (entry_word[e] == lane_word[l][6:1]);
    always_comb begin
      case (lane_field[l])
        2'd0: lane_data[l] = return_hit[l] ? rdata[20:0] : entry_selected[20:0];
        2'd1: lane_data[l] = return_hit[l] ? rdata[41:21] : entry_selected[41:21];
        default: lane_data[l] = return_hit[l] ? rdata[62:42] : entry_selected[62:42];
      endcase
    end
  end

  for (genvar l = 4; l < 6; l++) begin : g_count_lane
    logic e;
    assign e = lane_word[l][0];
    assign return_hit[l] = fill_now && (flight[1].tag == lookup_tag) && (flight[1].radius == lookup_radius)
                           && (flight[1].word == lane_word[l]);
    assign entry_hit[l] = count_valid[e] && (count_tag[e] == lookup_tag) && (count_radius[e] == lookup_radius)
                          && (count_word[e] == lane_word[l][6:1]);
  end

  assign lane_hit = entry_hit | return_hit;

  always_comb begin
    logic low;
    low = lane_pending[4] && lane_hit[4];
    if (low ? return_hit[4] : return_hit[5]) begin
      count_reach = return_reach;
    end else begin
      count_reach = count_store[low ? lane_word[4][0] : lane_word[5][0]];
    end
  end

  // one miss per cycle goes to the fifo, the lowest missing lane, unless its word is
  // already on the way. Each lane is compared with the queued and flying reads and with
  // the other lanes alongside the hit test, so only the choice of lane waits for the hit.
  logic [5:0] missing;
  logic [5:0] first_missing;
  logic [5:0] lane_on_way;
  logic [5:0] same_word;
  logic candidate_found;
  logic [6:0] candidate_word;
  logic outstanding;

  always_comb begin
    for (int l = 0; l < 6; l++) begin
      lane_on_way[l] = 1'b0;
      for (int q = 0; q < QUEUE_DEPTH; q++) begin
        if (queue_valid[q] && queue[q].fill && (queue[q].tag == lookup_tag) && (queue[q].word == lane_word[l])
            && ((lane_word[l] < 7'(WORDS_PER_ROW)) || (queue[q].radius == lookup_radius))) begin
          lane_on_way[l] = 1'b1;
        end
      end
      for (int f = 0; f < 2; f++) begin
        if (flight_valid[f] && flight[f].fill && (flight[f].tag == lookup_tag) && (flight[f].word == lane_word[l])
            && ((lane_word[l] < 7'(WORDS_PER_ROW)) || (flight[f].radius == lookup_radius))) begin
          lane_on_way[l] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    logic earlier;
    missing = lookup ? (lane_pending & ~lane_hit & ~lane_requested) : 6'd0;
    candidate_found = |missing;
    earlier = 1'b0;
    for (int l = 0; l < 6; l++) begin
      first_missing[l] = missing[l] && !earlier;
      earlier = earlier || missing[l];
    end
    candidate_word = 7'd0;
    outstanding = 1'b0;
    for (int l = 0; l < 6; l++) begin
      candidate_word = candidate_word | ({7{first_missing[l]}} & lane_word[l]);
      outstanding = outstanding || (first_missing[l] && lane_on_way[l]);
    end
    for (int l = 0; l < 6; l++) begin
      same_word[l] = 1'b0;
      for (int m = 0; m < 6; m++) begin
        same_word[l] = same_word[l] || (first_missing[m] && (lane_word[l] == lane_word[m]));
      end
    end
  end

  always_comb begin
    push = candidate_found && !outstanding && !queue_full;
    for (int l = 0; l < 6; l++) begin
      lane_mark[l] = candidate_found && (outstanding || push) && lookup && lane_pending[l] && !lane_hit[l]
                     && same_word[l];
    end
    stream_taken = stream_req && !push && !queue_full;
    push_entry.fill = push;
    push_entry.tag = lookup_tag;
    push_entry.radius = lookup_radius;
    push_entry.slot = push ? lookup_slot : stream_slot;
    push_entry.word = push ? candidate_word : stream_word;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid <= '0;
      queue_head <= '0;
      queue_tail <= '0;
      flight_valid <= '0;
    end else begin
      if (push || stream_taken) begin
        queue_valid[queue_tail] <= 1'b1;
        queue_tail <= (queue_tail == QUEUE_BITS'(QUEUE_DEPTH - 1)) ? '0 : queue_tail + 1'b1;
      end
      if (sch_req && sch_grant) begin
        queue_valid[queue_head] <= 1'b0;
        queue_head <= (queue_head == QUEUE_BITS'(QUEUE_DEPTH - 1)) ? '0 : queue_head + 1'b1;
      end
      flight_valid <= {flight_valid[0], sch_req && sch_grant};
    end
  end

  for (genvar q = 0; q < QUEUE_DEPTH; q++) begin : g_queue
    logic queue_take;
    logic queue_clk;
    read_t request;

    assign queue_take = (push || stream_taken) && (queue_tail == QUEUE_BITS'(q));

    clock_gate u_queue_gate (
      .clk(clk),
      .enable(queue_take),
      .test_enable(scan_en),
      .gated_clk(queue_clk)
    );

    always_ff @(posedge queue_clk) begin
      request <= push_entry;
    end

    assign queue[q] = request;
  end

  always_ff @(posedge clk) begin
    flight <= {flight[0], queue[queue_head]};
  end

  assign stream_return = flight_valid[1] && !flight[1].fill;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
      count_valid <= '0;
    end else if (flush) begin
      entry_valid <= '0;
      count_valid <= '0;
    end else begin
      for (int n = 0; n < 2; n++) begin
        if (expire && (entry_tag[n] == expire_tag)) begin
          entry_valid[n] <= 1'b0;
        end
      end
      for (int n = 0; n < 2; n++) begin
        if (expire && (count_tag[n] == expire_tag)) begin
          count_valid[n] <= 1'b0;
        end
      end
      if (fill_now && !fill_count) begin
        entry_valid[flight[1].word[0]] <= 1'b1;
      end
      if (fill_now && fill_count) begin
        count_valid[flight[1].word[0]] <= 1'b1;
      end
    end
  end

  for (genvar n = 0; n < 2; n++) begin : g_store
    logic entry_fill;
    logic count_fill;
    logic entry_clk;
    logic count_clk;
    logic [2:0] tag;
    logic [5:0] word;
    logic [62:0] data;
    logic [2:0] reach_tag;
    logic [5:0] reach_word;
    logic [1:0] reach_radius;
    logic [20:0] reach;

    assign entry_fill = fill_now && !fill_count && (flight[1].word[0] == n[0]);
    assign count_fill = fill_now && fill_count && (flight[1].word[0] == n[0]);

    clock_gate u_entry_gate (
      .clk(clk),
      .enable(entry_fill),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    clock_gate u_count_gate (
      .clk(clk),
      .enable(count_fill),
      .test_enable(scan_en),
      .gated_clk(count_clk)
    );

    always_ff @(posedge entry_clk) begin
      tag <= flight[1].tag;
      word <= flight[1].word[6:1];
      data <= rdata;
    end

    always_ff @(posedge count_clk) begin
      reach_tag <= flight[1].tag;
      reach_word <= flight[1].word[6:1];
      reach_radius <= flight[1].radius;
      reach <= return_reach;
    end

    assign entry_tag[n] = tag;
    assign entry_word[n] = word;
    assign entry_data[n] = data;
    assign count_tag[n] = reach_tag;
    assign count_word[n] = reach_word;
    assign count_radius[n] = reach_radius;
    assign count_store[n] = reach;
  end

endmodule
