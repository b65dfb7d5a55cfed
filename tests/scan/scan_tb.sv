// Scan shift of every chain

module scan_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import scan_chains_pkg::*;

  localparam real PERIOD = 40.0;
  localparam int PATTERN = 256;
  localparam int SHIFTS = LONGEST + PATTERN;
  localparam int REPORT_EVERY = 256;

  logic              shift_clk = 1'b0;
  logic              reset_n = 1'b0;
  logic              scan_en = 1'b0;
  logic              test_mode = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  bit   stream [CHAINS][SHIFTS];
  logic seen [CHAINS][SHIFTS];
  int   compared [CHAINS];
  int   mismatches [CHAINS];
  int   unknown [CHAINS];
  int   first_miss [CHAINS];

  scan_harness dut (.*);

  // Pattern of one chain: ones, zeros, a walking one, a walking zero, then a sequence of its own
  // Each chain's walking bits and sequence differ, so a chain that reads another's data shows it.
  function automatic void make_stream(input int chain);
    bit [30:0] lfsr;
    lfsr = 31'(chain * 32'h9e37_79b1 + 32'h1234_5677) | 31'd1;
    for (int bit_index = 0; bit_index < SHIFTS; bit_index++) begin
      if (bit_index < 16)
        stream[chain][bit_index] = 1'b1;
      else if (bit_index < 32)
        stream[chain][bit_index] = 1'b0;
      else if (bit_index < 48)
        stream[chain][bit_index] = (bit_index - 32 == chain % 16);
      else if (bit_index < 64)
        stream[chain][bit_index] = (bit_index - 48 != chain % 16);
      else begin
        stream[chain][bit_index] = lfsr[30];
        lfsr = {lfsr[29:0], lfsr[30] ^ lfsr[27]};
      end
    end
  endfunction

  // Length at which a chain's output matches its input, for the report of a failed chain
  function automatic int matching_length(input int chain);
    for (int length = 1; length <= SHIFTS - 64; length++) begin
      bit match = 1'b1;
      for (int after = length; after <= SHIFTS && match; after++)
        match = (seen[chain][after - 1] === (stream[chain][after - length] ^ INVERTED[chain]));
      if (match)
        return length;
    end
    return -1;
  endfunction

  // Give up on a run that does not end
  initial begin
    #((SHIFTS + 16) * PERIOD * 1.5);
    $display("SCAN FAIL %s: time-out after %0t", DESIGN, $time);
    $fatal(1, "scan: time-out");
  end

  initial begin
    int failed;
    int match_length;
    $display("scan: %s, %0d chains, longest %0d, %0d shifts of %0.1f ns", DESIGN, CHAINS, LONGEST, SHIFTS, PERIOD);
    if (CHAINS < 1) begin
      $display("SCAN FAIL %s: no chain", DESIGN);
      $fatal(1, "scan: no chain");
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      make_stream(chain);
      first_miss[chain] = -1;
    end

    // Hold the resets with the clock stopped, in shift mode as the tester does
    test_mode = 1'b1;
    scan_en = 1'b1;
    #(2 * PERIOD);
    reset_n = 1'b1;
    #(PERIOD);
    $display("scan: reset released, test_mode and scan_en high");

    // Drive each bit at the falling edge, and sample a quarter period after the rising edge
    // After n shifts, a chain of length L shows at scan_out the bit that it took in at shift n - L.
    for (int shift = 0; shift < SHIFTS; shift++) begin
      int after;
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = stream[chain][shift];
      #(PERIOD / 2) shift_clk = 1'b1;
      #(PERIOD / 4);
      after = shift + 1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][shift] = scan_out[chain];
        if (after < LENGTH[chain])
          continue;
        compared[chain]++;
        if ($isunknown(scan_out[chain]))
          unknown[chain]++;
        if (scan_out[chain] !== (stream[chain][after - LENGTH[chain]] ^ INVERTED[chain])) begin
          mismatches[chain]++;
          if (first_miss[chain] < 0)
            first_miss[chain] = after;
        end
      end
      if (after % REPORT_EVERY == 0)
        $display("scan: %0d of %0d shifts", after, SHIFTS);
      #(PERIOD / 4) shift_clk = 1'b0;
    end

    // Judge each chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0 && compared[chain] >= PATTERN) begin
        $display("scan: chain %0d length %0d, %0d bits intact", chain, LENGTH[chain], compared[chain]);
        continue;
      end
      failed++;
      $display("scan: chain %0d length %0d FAIL, %0d of %0d bits wrong (%0d unknown), first after %0d shifts",
               chain, LENGTH[chain], mismatches[chain], compared[chain], unknown[chain], first_miss[chain]);
      match_length = matching_length(chain);
      if (match_length < 0)
        $display("scan: chain %0d output matches no chain length", chain);
      else
        $display("scan: chain %0d output matches a length of %0d", chain, match_length);
    end
    if (failed != 0) begin
      $display("SCAN FAIL %s: %0d of %0d chains", DESIGN, failed, CHAINS);
      $fatal(1, "scan: %0d chains failed", failed);
    end
    $display("SCAN PASS %s: %0d chains, %0d shifts", DESIGN, CHAINS, SHIFTS);
    $finish;
  end
endmodule
