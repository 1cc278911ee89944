`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS = `CHAINS;
  localparam real PERIOD = 10.0;

  logic              clk = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // every other input is left open and reads 0 in this two-state run
`ifdef APB_CLOCK
  `DESIGN dut (
    .clk      (clk),
    .rst_n    (1'b1),
    .pclk     (clk),
    .presetn  (1'b1),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`else
  `DESIGN dut (
    .clk      (clk),
    .rst_n    (1'b1),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  // chain table from the netlist trace
  int length [CHAINS];
  bit inverted [CHAINS];
  int longest = 0;

  initial begin
    string path;
    int file;
    int chain;
    int chain_length;
    int chain_inverted;
    if (!$value$plusargs("chains=%s", path)) begin
      $display("no +chains table");
      $display("SCAN FAIL");
      $finish;
    end
    file = $fopen(path, "r");
    for (int i = 0; i < CHAINS; i++) begin
      if ($fscanf(file, "%d %d %d", chain, chain_length, chain_inverted) != 3 || chain != i) begin
        $display("chain table %s is short at chain %0d", path, i);
        $display("SCAN FAIL");
        $finish;
      end
      length[i] = chain_length;
      inverted[i] = chain_inverted[0];
      longest = (chain_length > longest) ? chain_length : longest;
    end
    $fclose(file);
  end

  // pattern bit of a chain in a cycle, a hash so that neighbouring chains and cycles differ
  function automatic bit pattern(input int chain, input int cycle);
    logic [31:0] mixed;
    mixed = (32'(cycle) * 32'h9E37_79B1) ^ (32'(chain) * 32'h85EB_CA6B);
    mixed = mixed ^ (mixed >> 15);
    return mixed[7];
  endfunction

  // flush
  // every chain takes twice the longest chain plus 16 cycles, so each compares more bits than it holds
  int compared = 0;
  int mismatches = 0;
  int chain_mismatches [CHAINS];

  initial begin
    int cycles;
    bit expected;
    #1;
    cycles = 2 * longest + 16;
    for (int i = 0; i < CHAINS; i++) begin
      chain_mismatches[i] = 0;
    end
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      for (int i = 0; i < CHAINS; i++) begin
        scan_in[i] = pattern(i, cycle - 1);
      end
      #(PERIOD / 2);
      clk = 1'b1;
      #(PERIOD / 4);
      for (int i = 0; i < CHAINS; i++) begin
        if (length[i] > 0 && cycle >= length[i]) begin
          expected = pattern(i, cycle - length[i]) ^ inverted[i];
          compared++;
          if (scan_out[i] !== expected) begin
            mismatches++;
            chain_mismatches[i]++;
            if (mismatches <= 10) begin
              $display("mismatch chain %0d cycle %0d: scan_out %b, expected %b", i, cycle, scan_out[i], expected);
            end
          end
        end
      end
      #(PERIOD / 4);
      clk = 1'b0;
    end

    $display("scan_chains %0d", CHAINS);
    $display("scan_cycles %0d", cycles);
    $display("scan_bits_compared %0d", compared);
    $display("scan_mismatches %0d", mismatches);
    for (int i = 0; i < CHAINS; i++) begin
      if (chain_mismatches[i] != 0) begin
        $display("scan_chain_%0d_mismatches %0d", i, chain_mismatches[i]);
      end
    end
    if (mismatches == 0 && compared > 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
