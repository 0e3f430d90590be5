module config_cdc
  import barbtail_pkg::*;
(
  input  logic hclk,
  input  logic hresetn,
  input  logic scan_en,
  input  cfg_t cfg_staged,
  input  logic commit_request,
  output logic commit_pending,
  output status_t status_fabric,

  input  logic clk,
  input  logic core_rst_n,
  input  logic fabric_rst_core_n,
  output cfg_t cfg_committed,
  output logic cfg_valid,
  input  status_t status_core
);

  // crossings, each held data word is taken only after its toggle has passed a sync_2ff
  // send_toggle: hclk to clk through u_send_sync
  // holding: hclk to clk, stable from the send toggle until the next transfer starts
  // ack_toggle: clk to hclk through u_ack_sync
  // copy_wanted: clk to hclk through u_wanted_sync, a level
  // status_toggle: clk to hclk through u_status_sync
  // status_hold: clk to hclk, stable from the status toggle until status_seen returns
  // status_seen: hclk to clk through u_status_ack_sync

  logic send_toggle;
  logic send_synced;
  logic ack_toggle;
  logic ack_synced;
  logic copy_wanted;
  logic wanted_synced;
  logic status_toggle;
  logic status_synced;
  logic status_seen;
  logic status_ack_synced;

  sync_2ff u_send_sync (
    .clk(clk),
    .rst_n(fabric_rst_core_n),
    .d(send_toggle),
    .q(send_synced)
  );

  sync_2ff u_ack_sync (
    .clk(hclk),
    .rst_n(hresetn),
    .d(ack_toggle),
    .q(ack_synced)
  );

  sync_2ff u_wanted_sync (
    .clk(hclk),
    .rst_n(hresetn),
    .d(copy_wanted),
    .q(wanted_synced)
  );

  sync_2ff u_status_sync (
    .clk(hclk),
    .rst_n(hresetn),
    .d(status_toggle),
    .q(status_synced)
  );

  sync_2ff u_status_ack_sync (
    .clk(clk),
    .rst_n(fabric_rst_core_n),
    .d(status_seen),
    .q(status_ack_synced)
  );

  // fabric side of the configuration transfer
  cfg_t holding;
  logic busy;
  logic was_busy;
  logic commit_waiting;
  logic commit_in_flight;
  logic start_commit;
  logic start_copy;

  assign busy = send_toggle != ack_synced;
  assign start_commit = (commit_request || commit_waiting) && !busy;

  // a copy waits for one idle cycle after an acknowledgement, because copy_wanted
  // falls with the acknowledgement but may arrive one cycle after it
  assign start_copy = wanted_synced && !busy && !was_busy && !start_commit;

  // holding has no reset, so that a fabric reset never changes a word the core may be taking. It loads only as a
  // transfer starts, the reset set for a copy before the first commit since the fabric reset.
  logic holding_set;
  logic holding_load;
  logic holding_clk;

  assign holding_load = start_commit || (start_copy && !holding_set);

  clock_gate u_holding_gate (
    .clk(hclk),
    .enable(holding_load),
    .test_enable(scan_en),
    .gated_clk(holding_clk)
  );

  always_ff @(posedge holding_clk) begin
    holding <= start_commit ? cfg_staged : CFG_RESET;
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      send_toggle <= 1'b0;
      was_busy <= 1'b0;
      commit_waiting <= 1'b0;
      commit_in_flight <= 1'b0;
      holding_set <= 1'b0;
    end else begin
      was_busy <= busy;
      if (holding_load) begin
        holding_set <= 1'b1;
      end
      if (start_commit || start_copy) begin
        send_toggle <= !send_toggle;
      end
      if (start_commit) begin
        commit_waiting <= 1'b0;
      end else if (commit_request) begin
        commit_waiting <= 1'b1;
      end
      if (start_commit) begin
        commit_in_flight <= 1'b1;
      end else if (!busy) begin
        commit_in_flight <= 1'b0;
      end
    end
  end

  assign commit_pending = commit_waiting || commit_in_flight;

  // core side of the configuration transfer
  // The fabric reset clears send_synced, ack_toggle and toggle_seen with some skew, which can make them differ
  // for one edge. A word is therefore taken only once its toggle has differed on two edges in a row.
  logic toggle_differs;
  logic toggle_seen;
  logic capture;

  assign toggle_differs = send_synced != ack_toggle;
  assign capture = toggle_differs && toggle_seen;

  // the handshake end follows the fabric reset, so that a core reset alone keeps it in step
  always_ff @(posedge clk or negedge fabric_rst_core_n) begin
    if (!fabric_rst_core_n) begin
      ack_toggle <= 1'b0;
      toggle_seen <= 1'b0;
    end else begin
      toggle_seen <= toggle_differs && !capture;
      if (capture) begin
        ack_toggle <= send_synced;
      end
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_committed <= CFG_RESET;
      cfg_valid <= 1'b0;
      copy_wanted <= 1'b1;
    end else if (capture) begin
      cfg_committed <= holding;
      cfg_valid <= 1'b1;
      copy_wanted <= 1'b0;
    end
  end

  // status, refreshed whenever the previous copy has been acknowledged
  status_t status_hold;
  logic status_free;

  assign status_free = status_toggle == status_ack_synced;

  always_ff @(posedge clk or negedge fabric_rst_core_n) begin
    if (!fabric_rst_core_n) begin
      status_toggle <= 1'b0;
    end else if (status_free) begin
      status_toggle <= !status_toggle;
    end
  end

  logic status_clk;
  logic status_arrived;
  logic arrived_clk;

  clock_gate u_status_gate (
    .clk(clk),
    .enable(status_free),
    .test_enable(scan_en),
    .gated_clk(status_clk)
  );

  always_ff @(posedge status_clk) begin
    status_hold <= status_core;
  end

  assign status_arrived = status_synced != status_seen;

  clock_gate u_arrived_gate (
    .clk(hclk),
    .enable(status_arrived),
    .test_enable(scan_en),
    .gated_clk(arrived_clk)
  );

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      status_seen <= 1'b0;
    end else if (status_arrived) begin
      status_seen <= status_synced;
    end
  end

  always_ff @(posedge arrived_clk or negedge hresetn) begin
    if (!hresetn) begin
      status_fabric <= '0;
    end else begin
      status_fabric <= status_hold;
    end
  end

endmodule
