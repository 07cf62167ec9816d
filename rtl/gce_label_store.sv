// Label store

module gce_label_store (
  input  logic             clk,

  // Bank ports
  input  logic [3:0]       ls_enable,
  input  logic [3:0]       ls_write,
  input  logic [3:0][7:0]  ls_address,
  input  logic [3:0][2:0]  ls_write_source,

  // Write data
  input  logic [127:0]     ls_xor_data,
  input  logic [127:0]     ls_hash_data,
  input  logic [127:0]     ot_label,

  // Operand reads
  input  logic [3:0]       ls_read_select_a,
  input  logic [3:0]       ls_read_select_b,
  output logic [127:0]     ls_operand_a,
  output logic [127:0]     ls_operand_b
);

  logic [127:0] write_data [4];
  logic [127:0] read_data [4];

  // Select write data per bank
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      write_data[b] = ({128{ls_write_source[b][0]}} & ls_xor_data)
                      | ({128{ls_write_source[b][1]}} & ls_hash_data)
                      | ({128{ls_write_source[b][2]}} & ot_label);
    end
  end

  // Banks
  gce_sram_256x128 u_bank0 (
    .clk(clk),
    .ce(ls_enable[0]),
    .we(ls_write[0]),
    .addr(ls_address[0]),
    .wdata(write_data[0]),
    .rdata(read_data[0])
  );

  gce_sram_256x128 u_bank1 (
    .clk(clk),
    .ce(ls_enable[1]),
    .we(ls_write[1]),
    .addr(ls_address[1]),
    .wdata(write_data[1]),
    .rdata(read_data[1])
  );

  gce_sram_256x128 u_bank2 (
    .clk(clk),
    .ce(ls_enable[2]),
    .we(ls_write[2]),
    .addr(ls_address[2]),
    .wdata(write_data[2]),
    .rdata(read_data[2])
  );

  gce_sram_256x128 u_bank3 (
    .clk(clk),
    .ce(ls_enable[3]),
    .we(ls_write[3]),
    .addr(ls_address[3]),
    .wdata(write_data[3]),
    .rdata(read_data[3])
  );

  // Select operands in the cycle after the read
  always_comb begin
    ls_operand_a = '0;
    ls_operand_b = '0;
    for (int b = 0; b < 4; b++) begin
      ls_operand_a = ls_operand_a | ({128{ls_read_select_a[b]}} & read_data[b]);
      ls_operand_b = ls_operand_b | ({128{ls_read_select_b[b]}} & read_data[b]);
    end
  end

endmodule
