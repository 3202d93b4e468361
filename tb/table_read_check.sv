// Property for the two-cycle exception on the phase-table read (functional
// constraints, "phase-table reads over the register interface"): in every
// cycle in which core_registers is in its TABLE_READ phase, the one in which
// access_rdata takes the table's read data, table_addr has the value it had in
// the cycle before, so the address reaches the read data register over two
// cycles. Bound into core_registers for the induction proof of
// scripts/prove_table_read.sh; not part of the bench or of synthesis.
module table_read_check (
  input logic       clk,
  input logic       rst_n,
  input logic       reading,
  input logic [7:0] table_addr
);
  logic [7:0] addr_before;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) addr_before <= '0;
    else addr_before <= table_addr;
  end

  always_comb begin
    if (rst_n && reading) assert (table_addr == addr_before);
  end
endmodule

bind core_registers table_read_check check (
  .clk(clk),
  .rst_n(rst_n),
  .reading(phase == TABLE_READ),
  .table_addr(table_addr)
);
