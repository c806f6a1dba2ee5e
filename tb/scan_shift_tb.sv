// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 8192;
  localparam int WARM_UP = 4;

  logic              clk = 1'b0;
  logic              pclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  bichir_dfe u_dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .pclk        (pclk),
    .presetn     (1'b1),
    .smp_valid   ('0),
    .smp_first   ('0),
    .smp_tag     ('0),
    .smp_data    ('0),
    .soft_valid  (),
    .soft_first  (),
    .soft_tag    (),
    .soft_data   (),
    .txi_valid   (1'b0),
    .txi_data    ('0),
    .txo_valid   (),
    .txo_data    (),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   ('0),
    .apb_pwdata  ('0),
    .apb_prdata  (),
    .apb_pready  (),
    .apb_pslverr (),
    .test_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Shift clocks at 100 MHz
  // pclk may lead clk, which is the case that the lockup latch between the
  // two parts of a chain must cover. In phase, both clocks change in one
  // statement, because Verilator lets a flop on a gated clock shoot through
  // when the clock edge follows a #0.
  real pclk_lead = 0.0;
  int  pclk_lead_ps = 0;

  initial begin
    if ($value$plusargs("pclk_lead=%d", pclk_lead_ps))
      pclk_lead = pclk_lead_ps / 1000.0;
    if (pclk_lead < 0.0 || pclk_lead > 4.0)
      $fatal(1, "scan shift: pclk lead %0d ps is outside 0 to 4000 ps", pclk_lead_ps);
    forever begin
      if (pclk_lead_ps == 0) begin
        #5.0;
        pclk = 1'b1;
        clk = 1'b1;
        #5.0;
        pclk = 1'b0;
        clk = 1'b0;
      end else begin
        #(5.0 - pclk_lead);
        pclk = 1'b1;
        #(pclk_lead);
        clk = 1'b1;
        #(5.0 - pclk_lead);
        pclk = 1'b0;
        #(pclk_lead);
        clk = 1'b0;
      end
    end
  end

  // Chains as traced in the database
  int chain_length [CHAINS];
  bit chain_inverts [CHAINS];
  int longest = 0;

  task automatic read_chains();
    string path;
    int file;
    int chain;
    int length;
    int inverts;
    int latches;
    int count = 0;
    bit seen [CHAINS];

    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "scan shift: no +chains=FILE given");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "scan shift: can't open %s", path);
    while ($fscanf(file, "%d %d %d %d", chain, length, inverts, latches) == 4) begin
      if (chain < 0 || chain >= CHAINS || seen[chain] || length < 1)
        $fatal(1, "scan shift: bad line for chain %0d in %s", chain, path);
      seen[chain] = 1'b1;
      chain_length[chain] = length;
      chain_inverts[chain] = inverts[0];
      if (length > longest)
        longest = length;
      count++;
    end
    $fclose(file);
    if (count != CHAINS)
      $fatal(1, "scan shift: %s lists %0d chains, the block has %0d", path, count, CHAINS);
    $display("scan shift: %0d chains read from %s, longest %0d flops", count, path, longest);
  endtask

  // Shift a pseudo-random sequence into every chain and record both ends
  bit in_bits [CHAINS][MAX_CYCLES];
  bit out_bits [CHAINS][MAX_CYCLES];
  int cycles;

  task automatic shift();
    logic [31:0] lfsr [CHAINS];

    for (int chain = 0; chain < CHAINS; chain++)
      lfsr[chain] = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
    repeat (WARM_UP)
      @(posedge clk);
    for (int t = 0; t < cycles; t++) begin
      @(posedge clk);
      #4;
      for (int chain = 0; chain < CHAINS; chain++) begin
        out_bits[chain][t] = scan_out[chain];
        in_bits[chain][t] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
        lfsr[chain] = {1'b0, lfsr[chain][31:1]} ^ (lfsr[chain][0] ? 32'h8020_0003 : 32'h0);
      end
      if (t % 500 == 499)
        $display("scan shift: cycle %0d of %0d", t + 1, cycles);
    end
  endtask

  // Find every delay and polarity at which a chain's output repeats its input
  int failures = 0;

  task automatic judge_chain(int chain);
    int fits = 0;
    int delay_found = -1;
    bit inverts_found = 1'b0;
    string verdict;
    string expected;
    string measured;
    string others = "";

    for (int delay = 1; delay <= 2 * longest; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit match;
        match = 1'b1;
        for (int t = delay; t < cycles && match; t++) begin
          if (out_bits[chain][t] != (in_bits[chain][t - delay] ^ polarity[0]))
            match = 1'b0;
        end
        if (match) begin
          fits++;
          delay_found = delay;
          inverts_found = polarity[0];
        end
      end
    end
    if (fits == 1 && delay_found == chain_length[chain] && inverts_found == chain_inverts[chain]) begin
      verdict = "pass";
    end else begin
      verdict = "FAIL";
      failures++;
    end
    expected = chain_inverts[chain] ? "inverting" : "not inverting";
    measured = inverts_found ? "inverted" : "not inverted";
    if (fits > 1)
      others = $sformatf(", and %0d other delays fit", fits - 1);
    if (fits == 0)
      $display("scan shift: %s chain %0d: database %0d flops, output never repeats the input",
               verdict, chain, chain_length[chain]);
    else
      $display("scan shift: %s chain %0d: database %0d flops %s, shifted %0d cycles %s%s",
               verdict, chain, chain_length[chain], expected, delay_found, measured, others);
  endtask

  initial begin
    read_chains();
    cycles = 3 * longest + 16;
    if (cycles > MAX_CYCLES)
      $fatal(1, "scan shift: %0d cycles needed, %0d recorded at most", cycles, MAX_CYCLES);
    $display("scan shift: shifting %0d cycles, pclk %0d ps ahead of clk", cycles, pclk_lead_ps);
    shift();
    for (int chain = 0; chain < CHAINS; chain++)
      judge_chain(chain);
    if (failures)
      $fatal(1, "scan shift: FAIL, %0d of %0d chains", failures, CHAINS);
    $display("scan shift: PASS, %0d chains", CHAINS);
    $finish;
  end

endmodule
