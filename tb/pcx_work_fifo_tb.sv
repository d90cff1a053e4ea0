module pcx_work_fifo_tb;

  localparam int FIFO_LOW = 1;
  localparam int FIFO_HIGH = 6;

  pcx_tb bench ();

  int pulses [8];

  initial
    for (int d = 0; d < 8; d++)
      pulses[d] = 0;

  // Each egress_taken pulse pops the oldest entry at the edge that ends the pulse's cycle, so the count and W are
  // sampled at that edge before it acts.
  for (genvar d = 0; d < 8; d++) begin : g_destination
    logic        clk;
    logic        rst_n;
    logic        taken;
    logic [2:0]  count;
    logic [16:0] added;
    logic [16:0] removed;
    logic [16:0] work;

    assign clk = bench.dut.u_sequencer.clk;
    assign rst_n = bench.dut.u_sequencer.rst_n;
    assign taken = bench.dut.u_sequencer.taken_pulse[d];
    assign count = bench.dut.u_sequencer.fifo_count[d];
    assign work = {1'b0, bench.dut.u_sequencer.outstanding[d]};
    assign added = bench.dut.u_sequencer.granted_dest[d] ? 17'(bench.dut.u_sequencer.granted_work) : 17'd0;
    assign removed = taken ? 17'(bench.dut.u_sequencer.fifo_head[d]) : 17'd0;

    always @(posedge clk)
      if (rst_n && taken)
        pulses[d]++;

    fifo_bound : assert property (@(posedge clk) disable iff (!rst_n) taken |-> count >= 3'(FIFO_LOW) && count <= 3'(FIFO_HIGH))
      else $error("work FIFO of destination %0d holds %0d entries at an egress_taken pulse, outside %0d to %0d", d, count,
                  FIFO_LOW, FIFO_HIGH);

    work_range : assert property (@(posedge clk) disable iff (!rst_n) work + added >= removed && work + added - removed <= 17'hFFFF)
      else $error("W[%0d] wraps: %0d plus %0d minus %0d", d, work, added, removed);
  end

  // a run that takes no record proves nothing about the bound
  final begin
    int total = 0;
    for (int d = 0; d < 8; d++)
      total += pulses[d];
    $display("work FIFO bound checked at %0d egress_taken pulses", total);
    if (total == 0)
      $error("no egress_taken pulse was checked");
  end

endmodule
