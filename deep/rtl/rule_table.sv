// Rule store of 256 rules of 192 bits with their valid flags, and the flag that suspends every rule at once.
module rule_table (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_enable,

  // CONFIGURATION
  input  logic         rule_write,
  input  logic         rule_clear,
  input  logic [7:0]   rule_index,
  input  logic [191:0] rule_data,
  input  logic         rules_suspend_write,
  input  logic         rules_suspend,

  // FRAME RULE READ
  input  logic         read,
  input  logic [7:0]   read_index,
  output logic [191:0] rule,                            // valid in the cycle after the read
  output logic         rule_valid,
  output logic         rules_suspended                  // read in the cycle after the rule read, with rule_valid
);

  // MACROS
  // A configuration packet and a first beat never share a cycle in the first stage, so one port serves both.
  logic       chip_enable;
  logic [7:0] address;

  assign chip_enable = read | rule_write;
  assign address = rule_write ? rule_index : read_index;

  for (genvar index = 0; index < 3; index++) begin : g_ram
    sram_256x64 u_sram (
      .clk          (clk),
      .chip_enable  (chip_enable),
      .write_enable (rule_write),
      .address      (address),
      .write_data   (rule_data[64*index +: 64]),
      .read_data    (rule[64*index +: 64])
    );
  end

  // VALID FLAGS
  // Sixteen groups of sixteen, each clocked only when one of its flags changes or in reset.
  logic [255:0] flags;

  for (genvar group = 0; group < 16; group++) begin : g_flags
    logic        group_clk;
    logic [15:0] group_flags;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (~rst_n | ((rule_write | rule_clear) & (rule_index[7:4] == 4'(group)))),
      .test_enable (scan_enable),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk) begin
      for (int flag = 0; flag < 16; flag++) begin
        if (!rst_n) begin
          group_flags[flag] <= 1'b0;
        end else if (rule_index[3:0] == 4'(flag)) begin
          group_flags[flag] <= rule_write;
        end
      end
    end

    assign flags[16*group +: 16] = group_flags;
  end

  // SUSPEND FLAG
  // Written at the edge that ends the packet's cycle in the first stage, like the valid flags. A generator reset
  // resumes the rules.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rules_suspended <= 1'b0;
    end else if (rules_suspend_write) begin
      rules_suspended <= rules_suspend;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rule_valid <= 1'b0;
    end else begin
      rule_valid <= read & flags[read_index];
    end
  end

endmodule
