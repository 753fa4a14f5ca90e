module hoc_feature_mem (
  input  logic        clk,
  // verilator lint_off UNUSEDSIGNAL
  input  logic        reset,
  input  logic        scan_en,
  // verilator lint_on UNUSEDSIGNAL

  // layer input
  input  logic        read,
  input  logic        read_group,
  input  logic [9:0]  read_address,
  output logic [63:0] activation,

  // layer output, read-modify-write
  input  logic        access,
  input  logic        access_write,
  input  logic        access_group,
  input  logic [9:0]  access_address,
  input  logic [63:0] access_data,
  output logic [63:0] access_read_data,

  // loader, group a
  input  logic        fill_write,
  input  logic [9:0]  fill_address,
  input  logic [63:0] fill_data
);

  localparam int GROUPS = 2;
  localparam int BANKS = 4;

  logic [63:0] bank_data [GROUPS][BANKS];

  // bank ports
  // The sequencer, the requantizer and the loader never use one group in the same cycle,
  // so the order of the selects below only settles the mux.
  for (genvar g = 0; g < GROUPS; g++) begin : group
    for (genvar b = 0; b < BANKS; b++) begin : bank
      logic       read_here;
      logic       access_here;
      logic       fill_here;
      logic       chip_enable;
      logic       write_enable;
      logic [7:0] address;
      logic [63:0] write_data;

      assign read_here = read && read_group == 1'(g) && read_address[9:8] == 2'(b);
      assign access_here = access && access_group == 1'(g) && access_address[9:8] == 2'(b);
      assign fill_here = fill_write && g == 0 && fill_address[9:8] == 2'(b);

      always_comb begin
        chip_enable = read_here || access_here || fill_here;
        write_enable = 1'b0;
        address = fill_address[7:0];
        write_data = fill_data;
        if (read_here) begin
          address = read_address[7:0];
        end else if (access_here) begin
          write_enable = access_write;
          address = access_address[7:0];
          write_data = access_data;
        end else if (fill_here) begin
          write_enable = 1'b1;
        end
      end

      hoc_sram_256x64 memory (
        .clk          (clk),
        .scan_en      (scan_en),
        .chip_enable  (chip_enable),
        .write_enable (write_enable),
        .address      (address),
        .write_data   (write_data),
        .read_data    (bank_data[g][b])
      );
    end
  end

  // bank and group select, registered after the macros
  logic       read_group_delayed;
  logic [1:0] read_bank_delayed;
  logic       access_group_delayed;
  logic [1:0] access_bank_delayed;

  always_ff @(posedge clk) begin
    read_group_delayed <= read_group;
    read_bank_delayed <= read_address[9:8];
    access_group_delayed <= access_group;
    access_bank_delayed <= access_address[9:8];
  end

  always_ff @(posedge clk) begin
    activation <= bank_data[read_group_delayed][read_bank_delayed];
    access_read_data <= bank_data[access_group_delayed][access_bank_delayed];
  end

endmodule
