`timescale 1ns / 1ps
// Random resolution of the MBIST_STATUS synchronizers, for the project's own simulations of the testbench.

// SETTINGS AND TALLY
package status_sync_model_pkg;
  int  seed = 1;
  int  bound_ps [13];
  bit  settings_read = 1'b0;
  int  synchronizers = 0;
  int  changed_edges [13];
  int  kept_edges [13];

  // +sync_bound_ps bounds the running, done and refused crossings and +sync_fail_bound_ps the fail
  // bits', which default to the same.
  function automatic void read_settings();
    int status_bound_ps;
    int fail_bound_ps;
    if (settings_read) begin
      return;
    end
    settings_read = 1'b1;
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("sync_bound_ps=%d", status_bound_ps) || status_bound_ps <= 0) begin
      $fatal(1, "status synchronizer model: no +sync_bound_ps given");
    end
    fail_bound_ps = status_bound_ps;
    void'($value$plusargs("sync_fail_bound_ps=%d", fail_bound_ps));
    foreach (bound_ps[index]) begin
      bound_ps[index] = index < 3 ? status_bound_ps : fail_bound_ps;
    end
  endfunction
endpackage

// At a tck edge less than the bound after the input changed, the first stage takes the old or the
// new value, drawn from the seed. The decision stands from 1 ps after the edge, once the flop has
// taken the new value, until 1 ps after the next edge.
module status_sync_resolver #(
  parameter int BIT = 0
) (
  input  logic clk,
  input  logic d
);
  import status_sync_model_pkg::*;

  logic    keep_old = 1'b0;
  logic    old_value = 1'b0;
  event    resolved;
  realtime change_times [$];
  logic    values_before [$];
  logic    value_now;

  always @(d) begin
    change_times.push_back($realtime);
    values_before.push_back(value_now);
    value_now = d;
  end

  initial begin
    realtime edge_time;
    logic    next_keep;
    logic    next_old;
    read_settings();
    synchronizers++;
    void'($urandom(seed * 16 + BIT));
    forever begin
      @(posedge clk);
      edge_time = $realtime;
      while (change_times.size() != 0 && longint'((edge_time - change_times[0]) * 1000.0 + 0.5) >= bound_ps[BIT]) begin
        void'(change_times.pop_front());
        void'(values_before.pop_front());
      end
      next_keep = 1'b0;
      next_old = 1'b0;
      if (change_times.size() != 0 && !$isunknown({values_before[0], d}) && values_before[0] !== d) begin
        changed_edges[BIT]++;
        if ($urandom_range(1) == 1) begin
          next_keep = 1'b1;
          next_old = values_before[0];
          kept_edges[BIT]++;
        end
      end
      #0.001;
      keep_old = next_keep;
      old_value = next_old;
      ->resolved;
    end
  end

  final begin
    int changed_total;
    int kept_total;
    int fail_changed;
    int fail_kept;
    if (BIT == 0) begin
      changed_total = 0;
      kept_total = 0;
      fail_changed = 0;
      fail_kept = 0;
      foreach (changed_edges[index]) begin
        changed_total += changed_edges[index];
        kept_total += kept_edges[index];
        if (index >= 3) begin
          fail_changed += changed_edges[index];
          fail_kept += kept_edges[index];
        end
      end
      $display("status sync model: %0d synchronizers, seed %0d, bounds %0d and %0d ps", synchronizers, seed,
               bound_ps[0], bound_ps[3]);
      $display("status sync model: %0d tck edges less than the bound after a change, %0d kept the old value",
               changed_total, kept_total);
      $display("status sync model: running %0d/%0d, done %0d/%0d, refused %0d/%0d, fail bits %0d/%0d",
               changed_edges[0], kept_edges[0], changed_edges[1], kept_edges[1], changed_edges[2], kept_edges[2],
               fail_changed, fail_kept);
    end
  end
endmodule

// RTL: the first stage of each sync_bit in the TAP is forced to the old value. A forced variable
// keeps that value after the release, until the flop's next edge.
module status_sync_rtl_model (
  input logic        tck,
  input logic [12:0] status_clk
);
  for (genvar bit_index = 0; bit_index < 13; bit_index++) begin : g_bit
    status_sync_resolver #(.BIT(bit_index)) u_resolver (
      .clk (tck),
      .d   (status_clk[bit_index])
    );

    always @(u_resolver.resolved) begin
      if (u_resolver.keep_old) begin
        force tap.g_status_sync[bit_index].u_sync.first_stage = u_resolver.old_value;
        release tap.g_status_sync[bit_index].u_sync.first_stage;
      end
    end
  end
endmodule

// Netlist: a supply-strength driver on the first-stage flop's QN output wins over the cell's own
// drive while the old value is kept, and lets go with z.
module status_sync_cell_model #(
  parameter int BIT = 0
) (
  input  logic clk,
  input  logic d,
  output wire  first_stage_n
);
  status_sync_resolver #(.BIT(BIT)) u_resolver (
    .clk (clk),
    .d   (d)
  );

  assign (supply0, supply1) first_stage_n = u_resolver.keep_old ? !u_resolver.old_value : 1'bz;
endmodule
