// Configuration and status crossing between hclk and pix_clk.
// A four-phase req/ack handshake carries the register file into the pixel-side shadow, which
// loads only between frames and only on a cycle in which the synchronized req is high. After
// its own reset the pixel side asks for a reload, which the fabric side grants once the
// registers are clean. A second four-phase loop runs continuously and brings a snapshot of the
// pixel-side status, sticky bits included, back to hclk.

module cfg_sync
  import hdr_pkg::*;
(
  // Fabric side
  input  logic    hclk,
  input  logic    hresetn,
  input  logic    handshake_reset_n,
  input  logic    config_reset_n,
  input  logic    reset_settled,
  input  config_t registers,
  input  logic    update_request,
  input  logic    clear_sticky_request,
  input  logic    dirty,
  output logic    update_busy,
  output logic    reload_busy,
  output status_t status_hclk,

  // Pixel side
  input  logic    pix_clk,
  input  logic    pix_rst_n,
  input  logic    scan_en,
  input  logic    capture_window,
  output config_t shadow,
  output logic    shadow_loaded,
  output logic    shadow_captured,
  input  status_t status_pix
);

  // Pixel-side handshake levels, declared here for the fabric side
  logic config_ack;
  logic reload_request;
  logic snapshot_ack;

  // Fabric side of the configuration handshake
  logic ack_seen;
  logic reload_seen;

  sync_2ff u_sync_ack (
    .clk   (hclk),
    .rst_n (handshake_reset_n),
    .d     (config_ack),
    .q     (ack_seen)
  );

  sync_2ff u_sync_reload (
    .clk   (hclk),
    .rst_n (handshake_reset_n),
    .d     (reload_request),
    .q     (reload_seen)
  );

  logic req;
  logic req_waiting;
  logic reload_active;
  logic ack_held;
  logic handshake_active;
  logic handshake_busy;
  logic reload_grant;

  // The busy flags reach hreadyout and hrdata, so they are built from flops with a synchronous
  // reset alone. The acknowledge gets one more flop for them, since its synchronizer keeps a clear.
  always_ff @(posedge hclk) begin
    if (!handshake_reset_n) begin
      ack_held <= 1'b0;
    end else begin
      ack_held <= ack_seen;
    end
  end

  assign handshake_active = req || req_waiting || ack_seen;
  assign handshake_busy   = req || req_waiting || ack_held;

  // The synchronizers read 0 for two cycles after their reset whatever the pixel side holds, so
  // neither handshake starts anything until the reset has settled.
  assign reload_grant = reload_seen && !handshake_active && !dirty && reset_settled;

  // An acknowledge still high from before hresetn belongs to no update of software's, so it is
  // handled like a reload and a write meeting it waits instead of getting ERROR. An UPDATE can
  // still meet it in the cycle before ack_held shows it, and then req waits for it to fall.
  always_ff @(posedge hclk) begin
    if (!handshake_reset_n) begin
      req           <= 1'b0;
      req_waiting   <= 1'b0;
      reload_active <= 1'b1;
    end else if (update_request) begin
      req           <= !ack_seen;
      req_waiting   <= ack_seen;
      reload_active <= 1'b0;
    end else if (reload_grant) begin
      req           <= 1'b1;
      reload_active <= 1'b1;
    end else if (req_waiting) begin
      req         <= !ack_seen;
      req_waiting <= ack_seen;
    end else if (ack_seen) begin
      req <= 1'b0;
    end
  end

  assign update_busy = handshake_busy && !reload_active;
  assign reload_busy = handshake_busy && reload_active;

  // The clear flag travels with the registers, so it changes only when req rises and is cleared
  // by the delayed reset, never by hresetn itself.
  logic clear_sticky_held;

  always_ff @(posedge hclk) begin
    if (!config_reset_n) begin
      clear_sticky_held <= 1'b0;
    end else if (update_request) begin
      clear_sticky_held <= clear_sticky_request;
    end else if (reload_grant) begin
      clear_sticky_held <= 1'b0;
    end
  end

  // Fabric side of the status snapshot
  logic    snapshot_req;
  logic    snapshot_ack_seen;
  status_t status_hold;

  sync_2ff u_sync_snap_ack (
    .clk   (hclk),
    .rst_n (handshake_reset_n),
    .d     (snapshot_ack),
    .q     (snapshot_ack_seen)
  );

  // snapshot_req takes the synchronous reset of req
  always_ff @(posedge hclk) begin
    if (!handshake_reset_n) begin
      snapshot_req <= 1'b0;
    end else if (snapshot_ack_seen) begin
      snapshot_req <= 1'b0;
    end else if (reset_settled) begin
      snapshot_req <= 1'b1;
    end
  end

  // The copy has no reset. Its D pins end the bounded crossing from pix_clk, synthesis holds every
  // path into such a pin to that bound, and hresetn's 10 ns port delay would miss it. status_valid
  // makes the copy read 0 from the first edge of hresetn to the next copy.
  logic    status_valid;
  status_t status_copy;
  logic    copy_enable;
  logic    copy_clk;

  assign copy_enable = snapshot_req && snapshot_ack_seen;

  clock_gate u_copy_gate (
    .clk         (hclk),
    .enable      (copy_enable),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    status_copy <= status_hold;
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      status_valid <= 1'b0;
    end else if (copy_enable) begin
      status_valid <= 1'b1;
    end
  end

  assign status_hclk = status_valid ? status_copy : '0;

  // Pixel side of the configuration handshake
  logic req_seen;

  sync_2ff u_sync_req (
    .clk   (pix_clk),
    .rst_n (pix_rst_n),
    .d     (req),
    .q     (req_seen)
  );

  logic capture_ready;
  logic capture_armed;
  logic capture;
  logic capture_done;
  logic capture_reload;

  assign capture_ready = req_seen && !config_ack && capture_window;

  // The root gate opens a cycle after capture_ready, from a flop, but the load also needs
  // capture_ready on its own edge. A fallen req thus stops loads within three pix_clk cycles
  // (26.1 ns), before the delayed field clear two hclk cycles later (40 ns).
  assign capture = capture_armed && capture_ready;

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      capture_armed <= 1'b0;
      capture_done  <= 1'b0;
    end else begin
      capture_armed <= capture_ready;
      capture_done  <= capture;
    end
  end

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      config_ack <= 1'b0;
    end else if (capture) begin
      config_ack <= 1'b1;
    end else if (!req_seen) begin
      config_ack <= 1'b0;
    end
  end

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      shadow_loaded  <= 1'b0;
      reload_request <= 1'b0;
      capture_reload <= 1'b0;
    end else if (capture) begin
      shadow_loaded  <= 1'b1;
      reload_request <= 1'b0;
      capture_reload <= !shadow_loaded;
    end else begin
      reload_request <= !shadow_loaded;
    end
  end

  assign shadow_captured = capture_done;

  // Shadow registers
  logic shadow_clk;
  logic shadow_clear_sticky;

  clock_gate u_root_gate (
    .clk         (pix_clk),
    .enable      (capture_armed),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  // No reset: a pixel reset only marks the shadow unloaded
  always_ff @(posedge shadow_clk) begin
    if (capture) begin
      shadow              <= registers;
      shadow_clear_sticky <= clear_sticky_held;
    end
  end

  // Sticky status bits
  logic [5:0] sticky;
  logic [5:0] sticky_event;

  assign sticky_event = {status_pix.sticky_gains_late,
                         status_pix.sticky_read_too_long,
                         status_pix.sticky_order_error,
                         capture_done && capture_reload,
                         status_pix.sticky_frame_not_fitted,
                         status_pix.sticky_segment_dropped};

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      sticky <= '0;
    end else if (capture_done && shadow_clear_sticky) begin
      sticky <= sticky_event;
    end else begin
      sticky <= sticky | sticky_event;
    end
  end

  // Pixel side of the status snapshot
  logic       snapshot_req_seen;
  logic [3:0] snapshot_holdoff;
  logic       snapshot_ready;
  logic       snapshot_take;
  status_t    status_now;

  sync_2ff u_sync_snap_req (
    .clk   (pix_clk),
    .rst_n (pix_rst_n),
    .d     (snapshot_req),
    .q     (snapshot_req_seen)
  );

  // The fabric side may copy status_hold on an acknowledge that a pixel reset has just
  // withdrawn, up to three hclk edges (60 ns) after it rose. The next snapshot therefore waits
  // 15 pix_clk cycles after reset, so status_hold cannot change under that copy.
  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      snapshot_holdoff <= '0;
    end else if (!snapshot_ready) begin
      snapshot_holdoff <= snapshot_holdoff + 4'd1;
    end
  end

  assign snapshot_ready = &snapshot_holdoff;
  assign snapshot_take  = snapshot_req_seen && !snapshot_ack && snapshot_ready;

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      snapshot_ack <= 1'b0;
    end else if (snapshot_take) begin
      snapshot_ack <= 1'b1;
    end else if (!snapshot_req_seen) begin
      snapshot_ack <= 1'b0;
    end
  end

  always_comb begin
    status_now                         = status_pix;
    status_now.shadow_loaded           = shadow_loaded;
    status_now.sticky_segment_dropped  = sticky[0];
    status_now.sticky_frame_not_fitted = sticky[1];
    status_now.sticky_reloaded         = sticky[2];
    status_now.sticky_order_error      = sticky[3];
    status_now.sticky_read_too_long    = sticky[4];
    status_now.sticky_gains_late       = sticky[5];
  end

  // No reset: the fabric side may be copying status_hold when a pixel reset arrives
  logic hold_clk;

  clock_gate u_hold_gate (
    .clk         (pix_clk),
    .enable      (snapshot_take),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    status_hold <= status_now;
  end

endmodule
