// Memory macro enable trace

`timescale 1ns/1ps

module macro_trace;

  string trace_file = "macro_trace.vcd";

  // Dump the clock and enable pins of every memory macro
  // A netlist keeps each macro under one escaped name, the RTL under its hierarchy.
  initial begin
    void'($value$plusargs("trace=%s", trace_file));
    $dumpfile(trace_file);
`ifdef NETLIST
    $dumpvars(0,
      pkda_tb.dut.\u_realtime.u_delay_line.u_delay_mem.u_macro .A_CLK,
      pkda_tb.dut.\u_realtime.u_delay_line.u_delay_mem.u_macro .A_MEN,
      pkda_tb.dut.\u_realtime.u_delay_line.u_delay_mem.u_macro .A_WEN,
      pkda_tb.dut.\u_realtime.u_delay_line.u_delay_mem.u_macro .A_REN,
      pkda_tb.dut.\u_realtime.u_delay_line.u_delay_mem.u_macro .B_CLK,
      pkda_tb.dut.\u_realtime.u_delay_line.u_delay_mem.u_macro .B_MEN,
      pkda_tb.dut.\u_realtime.u_delay_line.u_delay_mem.u_macro .B_WEN,
      pkda_tb.dut.\u_realtime.u_delay_line.u_delay_mem.u_macro .B_REN);
    $dumpvars(0,
      pkda_tb.dut.\u_correlator.u_snapshot.u_km_buf.u_macro .A_CLK,
      pkda_tb.dut.\u_correlator.u_snapshot.u_km_buf.u_macro .A_MEN,
      pkda_tb.dut.\u_correlator.u_snapshot.u_km_buf.u_macro .A_WEN,
      pkda_tb.dut.\u_correlator.u_snapshot.u_km_buf.u_macro .A_REN,
      pkda_tb.dut.\u_correlator.u_snapshot.u_km_buf.u_macro .B_CLK,
      pkda_tb.dut.\u_correlator.u_snapshot.u_km_buf.u_macro .B_MEN,
      pkda_tb.dut.\u_correlator.u_snapshot.u_km_buf.u_macro .B_WEN,
      pkda_tb.dut.\u_correlator.u_snapshot.u_km_buf.u_macro .B_REN);
    $dumpvars(0,
      pkda_tb.dut.\u_correlator.u_snapshot.u_pu_buf.u_macro .A_CLK,
      pkda_tb.dut.\u_correlator.u_snapshot.u_pu_buf.u_macro .A_MEN,
      pkda_tb.dut.\u_correlator.u_snapshot.u_pu_buf.u_macro .A_WEN,
      pkda_tb.dut.\u_correlator.u_snapshot.u_pu_buf.u_macro .A_REN,
      pkda_tb.dut.\u_correlator.u_snapshot.u_pu_buf.u_macro .B_CLK,
      pkda_tb.dut.\u_correlator.u_snapshot.u_pu_buf.u_macro .B_MEN,
      pkda_tb.dut.\u_correlator.u_snapshot.u_pu_buf.u_macro .B_WEN,
      pkda_tb.dut.\u_correlator.u_snapshot.u_pu_buf.u_macro .B_REN);
    $dumpvars(0,
      pkda_tb.dut.\u_correlator.u_banks.gen_bank[0].u_bank.u_macro .A_CLK,
      pkda_tb.dut.\u_correlator.u_banks.gen_bank[0].u_bank.u_macro .A_MEN,
      pkda_tb.dut.\u_correlator.u_banks.gen_bank[0].u_bank.u_macro .A_WEN,
      pkda_tb.dut.\u_correlator.u_banks.gen_bank[0].u_bank.u_macro .A_REN);
    $dumpvars(0,
      pkda_tb.dut.\u_correlator.u_banks.gen_bank[1].u_bank.u_macro .A_CLK,
      pkda_tb.dut.\u_correlator.u_banks.gen_bank[1].u_bank.u_macro .A_MEN,
      pkda_tb.dut.\u_correlator.u_banks.gen_bank[1].u_bank.u_macro .A_WEN,
      pkda_tb.dut.\u_correlator.u_banks.gen_bank[1].u_bank.u_macro .A_REN);
    $dumpvars(0,
      pkda_tb.dut.\u_correlator.u_banks.gen_bank[2].u_bank.u_macro .A_CLK,
      pkda_tb.dut.\u_correlator.u_banks.gen_bank[2].u_bank.u_macro .A_MEN,
      pkda_tb.dut.\u_correlator.u_banks.gen_bank[2].u_bank.u_macro .A_WEN,
      pkda_tb.dut.\u_correlator.u_banks.gen_bank[2].u_bank.u_macro .A_REN);
    $dumpvars(0,
      pkda_tb.dut.\u_correlator.u_banks.gen_bank[3].u_bank.u_macro .A_CLK,
      pkda_tb.dut.\u_correlator.u_banks.gen_bank[3].u_bank.u_macro .A_MEN,
      pkda_tb.dut.\u_correlator.u_banks.gen_bank[3].u_bank.u_macro .A_WEN,
      pkda_tb.dut.\u_correlator.u_banks.gen_bank[3].u_bank.u_macro .A_REN);
    $dumpvars(0,
      pkda_tb.dut.\u_analyzer.u_harm_store.u_macro .A_CLK,
      pkda_tb.dut.\u_analyzer.u_harm_store.u_macro .A_MEN,
      pkda_tb.dut.\u_analyzer.u_harm_store.u_macro .A_WEN,
      pkda_tb.dut.\u_analyzer.u_harm_store.u_macro .A_REN);
`else
    $dumpvars(0,
      pkda_tb.dut.u_realtime.u_delay_line.u_delay_mem.u_macro.A_CLK,
      pkda_tb.dut.u_realtime.u_delay_line.u_delay_mem.u_macro.A_MEN,
      pkda_tb.dut.u_realtime.u_delay_line.u_delay_mem.u_macro.A_WEN,
      pkda_tb.dut.u_realtime.u_delay_line.u_delay_mem.u_macro.A_REN,
      pkda_tb.dut.u_realtime.u_delay_line.u_delay_mem.u_macro.B_CLK,
      pkda_tb.dut.u_realtime.u_delay_line.u_delay_mem.u_macro.B_MEN,
      pkda_tb.dut.u_realtime.u_delay_line.u_delay_mem.u_macro.B_WEN,
      pkda_tb.dut.u_realtime.u_delay_line.u_delay_mem.u_macro.B_REN);
    $dumpvars(0,
      pkda_tb.dut.u_correlator.u_snapshot.u_km_buf.u_macro.A_CLK,
      pkda_tb.dut.u_correlator.u_snapshot.u_km_buf.u_macro.A_MEN,
      pkda_tb.dut.u_correlator.u_snapshot.u_km_buf.u_macro.A_WEN,
      pkda_tb.dut.u_correlator.u_snapshot.u_km_buf.u_macro.A_REN,
      pkda_tb.dut.u_correlator.u_snapshot.u_km_buf.u_macro.B_CLK,
      pkda_tb.dut.u_correlator.u_snapshot.u_km_buf.u_macro.B_MEN,
      pkda_tb.dut.u_correlator.u_snapshot.u_km_buf.u_macro.B_WEN,
      pkda_tb.dut.u_correlator.u_snapshot.u_km_buf.u_macro.B_REN);
    $dumpvars(0,
      pkda_tb.dut.u_correlator.u_snapshot.u_pu_buf.u_macro.A_CLK,
      pkda_tb.dut.u_correlator.u_snapshot.u_pu_buf.u_macro.A_MEN,
      pkda_tb.dut.u_correlator.u_snapshot.u_pu_buf.u_macro.A_WEN,
      pkda_tb.dut.u_correlator.u_snapshot.u_pu_buf.u_macro.A_REN,
      pkda_tb.dut.u_correlator.u_snapshot.u_pu_buf.u_macro.B_CLK,
      pkda_tb.dut.u_correlator.u_snapshot.u_pu_buf.u_macro.B_MEN,
      pkda_tb.dut.u_correlator.u_snapshot.u_pu_buf.u_macro.B_WEN,
      pkda_tb.dut.u_correlator.u_snapshot.u_pu_buf.u_macro.B_REN);
    $dumpvars(0,
      pkda_tb.dut.u_correlator.u_banks.gen_bank[0].u_bank.u_macro.A_CLK,
      pkda_tb.dut.u_correlator.u_banks.gen_bank[0].u_bank.u_macro.A_MEN,
      pkda_tb.dut.u_correlator.u_banks.gen_bank[0].u_bank.u_macro.A_WEN,
      pkda_tb.dut.u_correlator.u_banks.gen_bank[0].u_bank.u_macro.A_REN);
    $dumpvars(0,
      pkda_tb.dut.u_correlator.u_banks.gen_bank[1].u_bank.u_macro.A_CLK,
      pkda_tb.dut.u_correlator.u_banks.gen_bank[1].u_bank.u_macro.A_MEN,
      pkda_tb.dut.u_correlator.u_banks.gen_bank[1].u_bank.u_macro.A_WEN,
      pkda_tb.dut.u_correlator.u_banks.gen_bank[1].u_bank.u_macro.A_REN);
    $dumpvars(0,
      pkda_tb.dut.u_correlator.u_banks.gen_bank[2].u_bank.u_macro.A_CLK,
      pkda_tb.dut.u_correlator.u_banks.gen_bank[2].u_bank.u_macro.A_MEN,
      pkda_tb.dut.u_correlator.u_banks.gen_bank[2].u_bank.u_macro.A_WEN,
      pkda_tb.dut.u_correlator.u_banks.gen_bank[2].u_bank.u_macro.A_REN);
    $dumpvars(0,
      pkda_tb.dut.u_correlator.u_banks.gen_bank[3].u_bank.u_macro.A_CLK,
      pkda_tb.dut.u_correlator.u_banks.gen_bank[3].u_bank.u_macro.A_MEN,
      pkda_tb.dut.u_correlator.u_banks.gen_bank[3].u_bank.u_macro.A_WEN,
      pkda_tb.dut.u_correlator.u_banks.gen_bank[3].u_bank.u_macro.A_REN);
    $dumpvars(0,
      pkda_tb.dut.u_analyzer.u_harm_store.u_macro.A_CLK,
      pkda_tb.dut.u_analyzer.u_harm_store.u_macro.A_MEN,
      pkda_tb.dut.u_analyzer.u_harm_store.u_macro.A_WEN,
      pkda_tb.dut.u_analyzer.u_harm_store.u_macro.A_REN);
`endif
  end

endmodule
