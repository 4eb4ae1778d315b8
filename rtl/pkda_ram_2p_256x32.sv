// Two-port 256x32 SRAM wrapper

module pkda_ram_2p_256x32 (
  input  logic       clk,
  input  logic       write_en,
  input  logic [7:0] write_addr,
  input  logic [13:0] write_even,
  input  logic [13:0] write_odd,
  input  logic       read_en,
  input  logic [7:0] read_addr,
  output logic [13:0] read_even,
  output logic [13:0] read_odd
);

  logic [31:0] write_data;
  logic [31:0] read_data;
  logic [31:0] unused_port_a_dout;

  // Bit i of the even sample goes to macro bit 2 + 2i and of the odd sample
  // to 3 + 2i, so that both halves of a bit and the registers that select
  // between them sit at neighbouring pins. Bits 0, 1, 30 and 31, the farthest
  // from the address pins, stay unused.
  always_comb begin
    write_data = '0;
    for (int i = 0; i < 14; i++) begin
      write_data[2 + 2 * i] = write_even[i];
      write_data[3 + 2 * i] = write_odd[i];
    end
  end

  always_comb begin
    for (int i = 0; i < 14; i++) begin
      read_even[i] = read_data[2 + 2 * i];
      read_odd[i] = read_data[3 + 2 * i];
    end
  end

  // tie test inputs inactive and A_DLY, B_DLY high as the datasheet requires
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(write_en),
    .A_WEN(write_en),
    .A_REN(1'b0),
    .A_ADDR(write_addr),
    .A_DIN(write_data),
    .A_DLY(1'b1),
    .A_DOUT(unused_port_a_dout),
    .A_BM({32{1'b1}}),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR('0),
    .A_BIST_DIN('0),
    .A_BIST_BM('0),
    .B_CLK(clk),
    .B_MEN(read_en),
    .B_WEN(1'b0),
    .B_REN(read_en),
    .B_ADDR(read_addr),
    .B_DIN('0),
    .B_DLY(1'b1),
    .B_DOUT(read_data),
    .B_BM('0),
    .B_BIST_CLK(1'b0),
    .B_BIST_EN(1'b0),
    .B_BIST_MEN(1'b0),
    .B_BIST_WEN(1'b0),
    .B_BIST_REN(1'b0),
    .B_BIST_ADDR('0),
    .B_BIST_DIN('0),
    .B_BIST_BM('0)
  );

  // The macro has no conflict handling, so the two ports must never address
  // one word at one edge.
  a_one_word: assert property (
    @(posedge clk) !(write_en && read_en && write_addr == read_addr)
  );

endmodule
