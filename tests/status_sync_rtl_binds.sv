// Binds the random-resolution model into the status synchronizers of the TAP's RTL.
bind tap status_sync_rtl_model u_status_sync_model (
  .tck        (tck),
  .status_clk (status_clk)
);
