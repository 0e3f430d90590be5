module chain_result
  import barbtail_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic cfg_valid,
  input  logic [1:0] chain_id_committed,
  input  logic [1:0] chain_id,

  input  logic point_valid,
  output logic point_ready,
  // the stream carries no depth or height
  // verilator lint_off UNUSEDSIGNAL
  input  cls_point_t point,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [1:0] point_chain_id,

  input  logic pair_valid,
  output logic pair_ready,
  input  pkt_word_t pair_word,

  input  logic labelmap_valid,
  output logic labelmap_ready,
  input  pkt_word_t labelmap_word,

  input  logic table_valid,
  output logic table_ready,
  input  pkt_word_t table_word,

  input  logic west_res_valid,
  input  logic [31:0] west_res_data,
  output logic west_res_ready,

  output logic east_res_valid,
  output logic [31:0] east_res_data,
  input  logic east_res_ready
);

  typedef struct packed {
    logic [2:0] kind;
    logic [1:0] chain;
    logic [5:0] frame;
    logic [14:0] index;
  } header_t;

  typedef enum logic [1:0] {
    OWNER_POINTS,
    OWNER_LABELMAP,
    OWNER_TABLE
  } owner_t;

  // point stream word pair, class 0 reports a zero normal
  logic [49:0] point_bits;

  assign point_bits = (point.cls == CLASS_INVALID) ? 50'd0
                    : {point.cls, point.w[0], point.w[1], point.w[2]};

  // packet assembly in two alternating buffers: points, label map and region table
  logic fill_buffer;
  logic [4:0] fill_count;
  owner_t fill_owner;
  logic [1:0] full;
  header_t header [2];
  logic [4:0] length [2];
  logic writable;
  logic fill_idle;
  logic point_take;
  logic labelmap_take;
  logic table_take;
  logic single_take;
  pkt_word_t single_word;
  logic fill_complete;

  assign writable = !full[fill_buffer];
  assign fill_idle = fill_count == 5'd0;

  // a packet in progress keeps the buffer until it is complete. Points never arrive
  // while the label map or the region table is sent, so no source waits on another.
  assign point_ready = writable && (fill_idle || fill_owner == OWNER_POINTS);
  assign labelmap_ready = writable && (fill_idle ? !point_valid : fill_owner == OWNER_LABELMAP);
  assign table_ready = writable && (fill_idle ? !point_valid && !labelmap_valid
                                              : fill_owner == OWNER_TABLE);

  assign point_take = point_valid && point_ready;
  assign labelmap_take = labelmap_valid && labelmap_ready;
  assign table_take = table_valid && table_ready;
  assign single_take = labelmap_take || table_take;
  assign single_word = labelmap_take ? labelmap_word : table_word;
  assign fill_complete = point_take ? fill_count == 5'd14
                                    : single_take && (single_word.last || fill_count == 5'd15);

  logic [15:0] fill_write;
  logic [30:0] even_data;
  logic [30:0] odd_data;

  always_comb begin
    fill_write = '0;
    for (int k = 0; k < 16; k++) begin
      if (point_take) begin
        fill_write[k] = (5'(k) == fill_count) || (5'(k) == fill_count + 5'd1);
      end else if (single_take) begin
        fill_write[k] = 5'(k) == fill_count;
      end
    end
  end

  assign even_data = point_take ? {6'd0, point_bits[49:25]} : single_word.data;
  assign odd_data = point_take ? {6'd0, point_bits[24:0]} : single_word.data;

  logic [1:0][30:0] buffer_data;
  logic [4:0] send_index;

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    packet_store #(
      .WIDTH(31)
    ) u_store (
      .clk(clk),
      .scan_en(scan_en),
      .write(fill_buffer == 1'(b) ? fill_write : 16'd0),
      .even_data(even_data),
      .odd_data(odd_data),
      .read_index(send_index[3:0]),
      .read_data(buffer_data[b])
    );
  end

  // pairs arrive about once a row, so they gather in a buffer of their own
  // to keep the point stream double buffered meanwhile
  logic [4:0] pair_count;
  logic pair_full;
  header_t pair_header;
  logic [4:0] pair_length;
  logic pair_take;
  logic [27:0] pair_data;

  assign pair_ready = !pair_full;
  assign pair_take = pair_valid && pair_ready;

  packet_store #(
    .WIDTH(28)
  ) u_pair_store (
    .clk(clk),
    .scan_en(scan_en),
    .write(pair_take ? 16'd1 << pair_count[3:0] : 16'd0),
    .even_data(pair_word.data[27:0]),
    .odd_data(pair_word.data[27:0]),
    .read_index(send_index[3:0]),
    .read_data(pair_data)
  );

  // west port, two words straight from the pins
  logic [31:0] west_entry [2];
  logic west_write;
  logic west_read;
  logic [1:0] west_count;
  logic west_ready;
  logic west_push;
  logic west_pop;
  logic [31:0] head;
  logic head_valid;

  assign west_push = west_res_valid && west_ready;
  assign head = west_entry[west_read];
  assign head_valid = west_count != 2'd0;

  always_ff @(posedge clk) begin
    if (west_push) begin
      west_entry[west_write] <= west_res_data;
    end
  end

  logic [1:0] west_count_next;

  assign west_count_next = west_count + 2'(west_push) - 2'(west_pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      west_write <= 1'b0;
      west_read <= 1'b0;
      west_count <= '0;
      west_ready <= 1'b0;
    end else begin
      if (west_push) begin
        west_write <= !west_write;
      end
      if (west_pop) begin
        west_read <= !west_read;
      end
      west_count <= west_count_next;
      west_ready <= west_count_next != 2'd2;
    end
  end

  assign west_res_ready = west_ready;

  // arbiter
  logic arbiter_valid;
  logic [31:0] arbiter_data;
  logic east_valid;
  logic [31:0] east_data;
  logic east_load;
  logic arbiter_free;

  assign east_load = !east_valid || east_res_ready;
  assign arbiter_free = !arbiter_valid || east_load;

  logic [4:0] west_remaining;
  logic restart_pending;
  logic last_local;
  logic send_active;
  logic send_pair;
  logic send_buffer;
  logic [4:0] send_length;
  logic send_end;

  logic west_header;
  logic west_payload;
  logic west_stray;
  logic boundary;
  logic local_waiting;
  logic grant_local;
  logic grant_west;
  header_t local_header;
  logic [4:0] local_length;
  logic fetch_pair;
  logic [30:0] payload;

  assign west_header = head_valid && head[31];
  assign west_payload = head_valid && !head[31] && west_remaining != 5'd0;
  assign west_stray = head_valid && !head[31] && west_remaining == 5'd0;

  // a header where payload is due closes the west packet short
  assign boundary = !send_active && !restart_pending && (west_remaining == 5'd0 || west_header);
  assign local_waiting = pair_full || full[send_buffer];
  assign grant_local = boundary && local_waiting && (!west_header || !last_local);
  assign grant_west = boundary && west_header && !grant_local;

  assign local_header = pair_full ? pair_header : header[send_buffer];
  assign local_length = pair_full ? pair_length : length[send_buffer];
  assign send_end = send_active && arbiter_free && (send_index == send_length);

  // the next payload word waits in a register, which keeps the store read off the arbiter
  // path. send_index is the word to fetch, and word 0 is fetched while idle.
  assign fetch_pair = send_active ? send_pair : pair_full;

  always_ff @(posedge clk) begin
    if (!send_active || arbiter_free) begin
      payload <= fetch_pair ? {3'd0, pair_data} : buffer_data[send_buffer];
    end
  end

  logic next_valid;
  logic [31:0] next_data;
  logic take_west;

  always_comb begin
    next_valid = 1'b0;
    next_data = head;
    take_west = 1'b0;
    if (send_active) begin
      next_valid = 1'b1;
      next_data = {1'b0, payload};
    end else if (restart_pending) begin
      next_valid = cfg_valid;
      next_data = {1'b1, PKT_RESTART, chain_id_committed, 6'd0, 15'd0, 5'd0};
    end else if (west_payload) begin
      next_valid = 1'b1;
      take_west = 1'b1;
    end else if (grant_local) begin
      next_valid = 1'b1;
      next_data = {1'b1, local_header, local_length};
    end else if (grant_west) begin
      next_valid = 1'b1;
      take_west = 1'b1;
    end
  end

  assign west_pop = west_stray || (arbiter_free && take_west);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arbiter_valid <= 1'b0;
      arbiter_data <= '0;
      east_valid <= 1'b0;
      east_data <= '0;
    end else begin
      if (arbiter_free) begin
        arbiter_valid <= next_valid;
      end
      if (arbiter_free && next_valid) begin
        arbiter_data <= next_data;
      end
      if (east_load) begin
        east_valid <= arbiter_valid;
      end
      if (east_load && arbiter_valid) begin
        east_data <= arbiter_data;
      end
    end
  end

  assign east_res_valid = east_valid;
  assign east_res_data = east_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      west_remaining <= '0;
      restart_pending <= 1'b1;
      last_local <= 1'b0;
      send_active <= 1'b0;
      send_pair <= 1'b0;
      send_index <= '0;
      send_length <= '0;
    end else begin
      if (arbiter_free && restart_pending && cfg_valid) begin
        restart_pending <= 1'b0;
      end

      if (arbiter_free && grant_west) begin
        west_remaining <= head[4:0];
      end else if (arbiter_free && take_west) begin
        west_remaining <= west_remaining - 5'd1;
      end else if (west_header) begin
        west_remaining <= '0;
      end

      if (arbiter_free && grant_local) begin
        last_local <= 1'b1;
        send_active <= 1'b1;
        send_pair <= pair_full;
        send_index <= 5'd1;
        send_length <= local_length;
      end else if (arbiter_free && grant_west) begin
        last_local <= 1'b0;
      end else if (send_end) begin
        send_active <= 1'b0;
        send_index <= '0;
      end else if (send_active && arbiter_free) begin
        send_index <= send_index + 5'd1;
      end
    end
  end

  // buffer bookkeeping
  always_ff @(posedge clk) begin
    if (fill_idle && point_take) begin
      header[fill_buffer] <= header_t'({PKT_POINTS, point_chain_id, point.frame, point.y, point.o[7:3]});
    end else if (fill_idle && single_take) begin
      header[fill_buffer] <= header_t'({labelmap_take ? PKT_LABEL_MAP : PKT_REGION_TABLE, chain_id,
                                        single_word.frame, single_word.index});
    end
    if (fill_complete) begin
      length[fill_buffer] <= point_take ? 5'(MAX_PAYLOAD) : fill_count + 5'd1;
    end
    if (pair_take && pair_count == 5'd0) begin
      pair_header <= header_t'({PKT_PAIRS, chain_id, pair_word.frame, pair_word.index});
    end
    if (pair_take) begin
      pair_length <= pair_count + 5'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_buffer <= 1'b0;
      fill_count <= '0;
      fill_owner <= OWNER_POINTS;
      full <= '0;
      send_buffer <= 1'b0;
      pair_count <= '0;
      pair_full <= 1'b0;
    end else begin
      if (fill_idle && point_take) begin
        fill_owner <= OWNER_POINTS;
      end else if (fill_idle && labelmap_take) begin
        fill_owner <= OWNER_LABELMAP;
      end else if (fill_idle && table_take) begin
        fill_owner <= OWNER_TABLE;
      end
      if (fill_complete) begin
        fill_buffer <= !fill_buffer;
        fill_count <= '0;
      end else if (point_take) begin
        fill_count <= fill_count + 5'd2;
      end else if (single_take) begin
        fill_count <= fill_count + 5'd1;
      end

      if (send_end && !send_pair) begin
        send_buffer <= !send_buffer;
      end
      for (int b = 0; b < 2; b++) begin
        if (fill_complete && fill_buffer == 1'(b)) begin
          full[b] <= 1'b1;
        end else if (send_end && !send_pair && send_buffer == 1'(b)) begin
          full[b] <= 1'b0;
        end
      end

      if (pair_take) begin
        if (pair_word.last || pair_count == 5'd15) begin
          pair_full <= 1'b1;
          pair_count <= '0;
        end else begin
          pair_count <= pair_count + 5'd1;
        end
      end else if (send_end && send_pair) begin
        pair_full <= 1'b0;
      end
    end
  end

endmodule
