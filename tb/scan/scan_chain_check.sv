// Scan chain shift check
module scan_chain_check #(
  parameter int CHAINS = 4,
  parameter realtime PERIOD = 10ns
) (
  output logic clk,
  output logic scan_en,
  output logic [CHAINS-1:0] scan_in,
  input logic [CHAINS-1:0] scan_out
);

  int flops;
  int max_length;
  int cycles;
  int lengths [CHAINS];
  bit inverted [CHAINS];
  bit in_bits [CHAINS][];
  bit out_bits [CHAINS][];

  // First lag at which the output repeats the input, or -1
  // ASAP7's scan flop has only QN, so a chain of odd length gives the input inverted.
  function automatic int find_length(int chain, output bit polarity);
    for (int lag = 0; lag <= max_length; lag++) begin
      polarity = out_bits[chain][lag] ^ in_bits[chain][0];
      for (int t = lag; t < cycles; t++) begin
        if ((out_bits[chain][t] ^ polarity) != in_bits[chain][t - lag]) break;
        if (t == cycles - 1) return lag;
      end
    end
    return -1;
  endfunction

  initial begin
    int total;
    int failed;

    if (!$value$plusargs("flops=%d", flops)) $fatal(1, "SCAN FAIL: no +flops=N, the scan flops of the level");
    if (!$value$plusargs("max_length=%d", max_length)) max_length = flops;
    // every lag is judged on at least 256 bits
    cycles = max_length + 256;
    $display("scan: %0d chains, %0d scan flops, %0d shift cycles", CHAINS, flops, cycles);

    // Random pattern
    for (int c = 0; c < CHAINS; c++) begin
      in_bits[c] = new[cycles];
      out_bits[c] = new[cycles];
      foreach (in_bits[c][t]) in_bits[c][t] = 1'($urandom_range(0, 1));
    end

    // Shift
    // Each bit is applied while the clock is low and the output read just before the rising edge.
    clk = 1'b0;
    scan_en = 1'b1;
    for (int t = 0; t < cycles; t++) begin
      for (int c = 0; c < CHAINS; c++) scan_in[c] = in_bits[c][t];
      #(PERIOD / 2);
      for (int c = 0; c < CHAINS; c++) out_bits[c][t] = scan_out[c];
      clk = 1'b1;
      #(PERIOD / 2);
      clk = 1'b0;
      if (t % 1000 == 999) $display("scan: %0d of %0d cycles", t + 1, cycles);
    end

    // Lengths
    total = 0;
    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      lengths[c] = find_length(c, inverted[c]);
      if (lengths[c] < 1) begin
        failed++;
        $display("scan: chain %0d: FAIL, scan_out[%0d] never repeats scan_in[%0d] within %0d flops",
                 c, c, c, max_length);
      end else begin
        total += lengths[c];
        if (inverted[c]) $display("scan: chain %0d: %0d flops, inverted", c, lengths[c]);
        else $display("scan: chain %0d: %0d flops, not inverted", c, lengths[c]);
      end
    end
    if (failed == 0 && total != flops) begin
      failed++;
      $display("scan: FAIL, the chains hold %0d flops of %0d", total, flops);
    end
    if (failed != 0) $fatal(1, "SCAN FAIL: %0d chains broken or flops off the chains", failed);
    $display("SCAN PASS: %0d chains, %0d flops", CHAINS, total);
    $finish;
  end

endmodule
