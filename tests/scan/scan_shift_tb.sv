// Shift through every scan chain of a level's gate netlist. The header,
// written from the netlist at run time, declares the level's ports (clocks
// on shift_clock, scan_en, test_mode and the resets at 1, other inputs at 0)
// and each chain's flop count and inversion.
`timescale 1ns / 1ps

module scan_shift_tb;

  logic shift_clock = 1'b0;
  `include "scan_shift_ports.svh"

  `DUT dut (.*);

  // Both clocks at 10 ns, rising at 5 ns past each cycle start.
  always #5 shift_clock = ~shift_clock;

  // PATTERN
  // 0110, then a walking one, then zeros. A chain one flop short or long
  // moves the one, and a long chain still shows its unknown start.
  localparam int BITS = 16;
  localparam logic [BITS-1:0] PATTERN = 16'b0110_0010_0000_0000;

  function automatic logic stimulus(int cycle);
    return cycle < BITS ? PATTERN[BITS-1-cycle] : 1'b0;
  endfunction

  int longest;
  int shifted;
  int failed;
  logic expected;
  int errors [CHAINS];
  int checked [CHAINS];

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = length_of(chain) > longest ? length_of(chain) : longest;
      errors[chain] = 0;
      checked[chain] = 0;
    end
    // Inputs change at each cycle start, with the clock low; outputs are
    // sampled 1 ns later, before the rising edge.
    for (int cycle = 0; cycle <= longest + BITS; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stimulus(cycle);
      end
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        shifted = cycle - length_of(chain);
        if (shifted < 0 || shifted >= BITS + 1) continue;
        expected = stimulus(shifted) ^ INVERTED[chain];
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          if (errors[chain] < 4) begin
            $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
          end
          errors[chain]++;
        end
      end
      #9;
    end
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] != 0 || checked[chain] != BITS + 1) failed++;
      $display("%s chain %0d: %0d flops, %0s, %0d bits checked, %0d wrong",
               errors[chain] == 0 && checked[chain] == BITS + 1 ? "PASS" : "FAIL", chain, length_of(chain),
               INVERTED[chain] ? "inverted" : "not inverted", checked[chain], errors[chain]);
    end
    $display("SCAN SHIFT %s", failed == 0 ? "PASS" : "FAIL");
    $finish(0);
  end

endmodule
