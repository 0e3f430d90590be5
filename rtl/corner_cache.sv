module corner_cache
  import barbtail_pkg::*;
#(
  parameter int ENTRIES = 6,
  parameter int COUNT_ENTRIES = 2,
  parameter int QUEUE_DEPTH = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic flush,
  input  logic expire,
  input  logic [2:0] expire_tag,

  // lanes 0 to 3 are integral words, lanes 4 and 5 the low and high run-count words
  input  logic lookup,
  input  logic [2:0] lookup_tag,
  input  logic [2:0] lookup_slot,
  input  logic [5:0][6:0] lane_word,
  input  logic [3:0][1:0] lane_field,
  input  logic [5:0] lane_pending,
  input  logic [5:0] lane_requested,
  output logic [5:0] lane_hit,
  output logic [3:0][20:0] lane_data,
  output logic [62:0] count_data,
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

  localparam int INDEX_BITS = $clog2(ENTRIES);
  localparam int COUNT_INDEX_BITS = $clog2(COUNT_ENTRIES);
  localparam int QUEUE_BITS = $clog2(QUEUE_DEPTH);

  typedef struct packed {
    logic fill;
    logic [2:0] tag;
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

  // word stores, integral words and run-count words apart
  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0][2:0] entry_tag;
  logic [ENTRIES-1:0][6:0] entry_word;
  logic [ENTRIES-1:0][62:0] entry_data;
  logic [INDEX_BITS-1:0] victim;
  logic [COUNT_ENTRIES-1:0] count_valid;
  logic [COUNT_ENTRIES-1:0][2:0] count_tag;
  logic [COUNT_ENTRIES-1:0][6:0] count_word;
  logic [COUNT_ENTRIES-1:0][62:0] count_store;
  logic [COUNT_INDEX_BITS-1:0] count_victim;

  assign queue_full = queue_valid[queue_tail];
  assign sch_req = queue_valid[queue_head];
  assign sch_addr = ring_address(queue[queue_head].slot, queue[queue_head].word);

  // lookup, with the word returning from the bank as one more entry
  logic fill_now;
  logic fill_count;
  logic return_match;
  logic [3:0][ENTRIES:0] match;
  logic [1:0][COUNT_ENTRIES:0] count_match;
  logic [COUNT_ENTRIES:0] count_select;

  assign fill_now = flight_valid[1] && flight[1].fill;
  assign fill_count = (flight[1].word >= 7'(WORDS_PER_ROW));
  assign return_match = fill_now && (flight[1].tag == lookup_tag);

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      for (int n = 0; n < ENTRIES; n++) begin
        match[l][n] = entry_valid[n] && (entry_tag[n] == lookup_tag) && (entry_word[n] == lane_word[l]);
      end
      match[l][ENTRIES] = return_match && (flight[1].word == lane_word[l]);
      lane_hit[l] = |match[l];
    end
    for (int l = 0; l < 2; l++) begin
      for (int n = 0; n < COUNT_ENTRIES; n++) begin
        count_match[l][n] = count_valid[n] && (count_tag[n] == lookup_tag) && (count_word[n] == lane_word[4 + l]);
      end
      count_match[l][COUNT_ENTRIES] = return_match && (flight[1].word == lane_word[4 + l]);
      lane_hit[4 + l] = |count_match[l];
    end
  end

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      lane_data[l] = '0;
      for (int n = 0; n < ENTRIES; n++) begin
        if (match[l][n]) begin
          lane_data[l] = lane_data[l] | entry_data[n][21*lane_field[l] +: 21];
        end
      end
      if (match[l][ENTRIES]) begin
        lane_data[l] = lane_data[l] | rdata[21*lane_field[l] +: 21];
      end
    end
    count_select = (lane_pending[4] && lane_hit[4]) ? count_match[0] : count_match[1];
    count_data = count_select[COUNT_ENTRIES] ? rdata : '0;
    for (int n = 0; n < COUNT_ENTRIES; n++) begin
      if (count_select[n]) begin
        count_data = count_data | count_store[n];
      end
    end
  end

  // one miss per cycle goes to the fifo, unless its word is already on the way
  logic [5:0] missing;
  logic candidate_found;
  logic [6:0] candidate_word;
  logic outstanding;

  always_comb begin
    missing = lookup ? (lane_pending & ~lane_hit & ~lane_requested) : 6'd0;
    candidate_found = |missing;
    candidate_word = lane_word[5];
    for (int l = 5; l >= 0; l--) begin
      if (missing[l]) begin
        candidate_word = lane_word[l];
      end
    end
    outstanding = 1'b0;
    for (int q = 0; q < QUEUE_DEPTH; q++) begin
      if (queue_valid[q] && queue[q].fill && (queue[q].tag == lookup_tag) && (queue[q].word == candidate_word)) begin
        outstanding = 1'b1;
      end
    end
    for (int f = 0; f < 2; f++) begin
      if (flight_valid[f] && flight[f].fill && (flight[f].tag == lookup_tag) && (flight[f].word == candidate_word)) begin
        outstanding = 1'b1;
      end
    end
  end

  always_comb begin
    push = candidate_found && !outstanding && !queue_full;
    for (int l = 0; l < 6; l++) begin
      lane_mark[l] = candidate_found && (outstanding || push) && lookup && lane_pending[l] && !lane_hit[l] && (lane_word[l] == candidate_word);
    end
    stream_taken = stream_req && !push && !queue_full;
    if (push) begin
      push_entry = '{fill: 1'b1, tag: lookup_tag, slot: lookup_slot, word: candidate_word};
    end else begin
      push_entry = '{fill: 1'b0, tag: 3'd0, slot: stream_slot, word: stream_word};
    end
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

  always_ff @(posedge clk) begin
    if (push || stream_taken) begin
      queue[queue_tail] <= push_entry;
    end
    flight <= {flight[0], queue[queue_head]};
  end

  // returning words fill their store in turn
  assign stream_return = flight_valid[1] && !flight[1].fill;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
      victim <= '0;
      count_valid <= '0;
      count_victim <= '0;
    end else if (flush) begin
      entry_valid <= '0;
      count_valid <= '0;
    end else begin
      for (int n = 0; n < ENTRIES; n++) begin
        if (expire && (entry_tag[n] == expire_tag)) begin
          entry_valid[n] <= 1'b0;
        end
      end
      for (int n = 0; n < COUNT_ENTRIES; n++) begin
        if (expire && (count_tag[n] == expire_tag)) begin
          count_valid[n] <= 1'b0;
        end
      end
      if (fill_now && !fill_count) begin
        entry_valid[victim] <= 1'b1;
        victim <= (victim == INDEX_BITS'(ENTRIES - 1)) ? '0 : victim + 1'b1;
      end
      if (fill_now && fill_count) begin
        count_valid[count_victim] <= 1'b1;
        count_victim <= (count_victim == COUNT_INDEX_BITS'(COUNT_ENTRIES - 1)) ? '0 : count_victim + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fill_now && !fill_count) begin
      entry_tag[victim] <= flight[1].tag;
      entry_word[victim] <= flight[1].word;
      entry_data[victim] <= rdata;
    end
    if (fill_now && fill_count) begin
      count_tag[count_victim] <= flight[1].tag;
      count_word[count_victim] <= flight[1].word;
      count_store[count_victim] <= rdata;
    end
  end

endmodule
