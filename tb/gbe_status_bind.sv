bind chives_gbe gbe_status_monitor u_status_monitor (
  .clk                    (clk),
  .ring_clk               (ring_clk),
  .hold                   (128'(u_status.hold)),
  .hold_clock             (u_status.hold_clock),
  .request_toggle         (u_status.request_toggle),
  .request_sync_reset     (u_status.u_sync_request.rst),
  .request_ring           (u_status.request_ring),
  .copy_load              (u_status.copy_load),
  .ring_reset             (u_status.ring_reset),
  .acknowledge            (u_config.acknowledge),
  .config_copy            (128'(u_config.copy)),
  .config_copy_clock      (u_config.copy_clock),
  .acknowledge_sync_reset (u_config.u_sync_acknowledge.rst),
  .acknowledge_core       (u_config.acknowledge_core),
  .capture                (u_config.capture)
);
