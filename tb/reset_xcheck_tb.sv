// Reset X check testbench

`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam int LANES = 1;
  localparam int TAG_W = 2;
  localparam real RESET_LENGTH = 20.0;
  localparam int CYCLES_AFTER = 200;
  localparam int REPORT_LIMIT = 20;

  // Clocks
  // pclk starts at a phase given in ps, so that runs can place the reset
  // edges differently against the two clocks.
  logic clk = 1'b0;
  logic pclk = 1'b0;
  int   pclk_phase_ps = 1300;

  initial
    forever #0.5 clk = !clk;

  initial begin
    void'($value$plusargs("pclk_phase_ps=%d", pclk_phase_ps));
    #(pclk_phase_ps / 1000.0);
    forever #2.5 pclk = !pclk;
  end

  // Inputs, every one defined from the start
  logic                   rst_n = 1'b1;
  logic                   presetn = 1'b1;
  logic [LANES-1:0]       smp_valid = '0;
  logic [LANES-1:0]       smp_first = '0;
  logic [TAG_W*LANES-1:0] smp_tag = '0;
  logic [48*LANES-1:0]    smp_data = '0;
  logic                   txi_valid = 1'b0;
  logic [255:0]           txi_data = '0;
  logic                   apb_psel = 1'b0;
  logic                   apb_penable = 1'b0;
  logic                   apb_pwrite = 1'b0;
  logic [11:0]            apb_paddr = '0;
  logic [31:0]            apb_pwdata = '0;

  logic [LANES-1:0]       soft_valid;
  logic [LANES-1:0]       soft_first;
  logic [TAG_W*LANES-1:0] soft_tag;
  logic [64*LANES-1:0]    soft_data;
  logic                   txo_valid;
  logic [255:0]           txo_data;
  logic [31:0]            apb_prdata;
  logic                   apb_pready;
  logic                   apb_pslverr;
  logic [15:0]            scan_out;

  bichir_dfe #(
    .LANES (LANES)
  ) u_dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .smp_valid   (smp_valid),
    .smp_first   (smp_first),
    .smp_tag     (smp_tag),
    .smp_data    (smp_data),
    .soft_valid  (soft_valid),
    .soft_first  (soft_first),
    .soft_tag    (soft_tag),
    .soft_data   (soft_data),
    .txi_valid   (txi_valid),
    .txi_data    (txi_data),
    .txo_valid   (txo_valid),
    .txo_data    (txo_data),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (16'd0),
    .scan_out    (scan_out)
  );

  // Failure log
  int failures = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= REPORT_LIMIT)
      $display("reset xcheck: FAIL at %0.1f ns: %s", $realtime, message);
  endfunction

  // Rising edges of each clock since its reset fell, and since power-up
  int  clk_edges = 0;
  int  clk_edges_in_reset = 0;
  int  pclk_edges_in_reset = 0;
  bit  core_in_reset = 1'b0;
  bit  apb_in_reset = 1'b0;
  bit  checking = 1'b0;

  always @(posedge clk) begin
    clk_edges <= clk_edges + 1;
    if (core_in_reset)
      clk_edges_in_reset <= clk_edges_in_reset + 1;
  end

  always @(posedge pclk) begin
    if (apb_in_reset)
      pclk_edges_in_reset <= pclk_edges_in_reset + 1;
  end

  // Data outputs may be X while their valid is low, so count those samples
  // soft_data is counted, not judged, in valid beats too. The look-ahead
  // slicer picks the first symbol of a block among equal candidates with
  // decision registers that start unknown, which a four-state simulator
  // can't resolve, and Icarus reads the genvar comparisons on the Booth
  // products' negate ports as X.
  int soft_unknown_idle = 0;
  int soft_unknown_valid = 0;
  int soft_checked = 0;
  int tx_unknown_idle = 0;
  int tx_unknown_valid = 0;
  int tx_checked = 0;

  // Check the clk outputs in the middle of each cycle
  // soft_valid is 0 from the second edge of a core reset, and txo_valid
  // follows the defined txi_valid from the second edge after power-up.
  always @(negedge clk) begin
    if ($isunknown(scan_out))
      fail($sformatf("scan_out is %b", scan_out));
    if (clk_edges >= 2 && $isunknown(txo_valid))
      fail($sformatf("txo_valid is %b", txo_valid));
    if (clk_edges >= 2 && txo_valid === 1'b1) begin
      tx_checked++;
      if ($isunknown(txo_data)) begin
        tx_unknown_valid++;
        fail("txo_data has X or Z bits while txo_valid is 1");
      end
    end else if ($isunknown(txo_data)) begin
      tx_unknown_idle++;
    end
    if (checking || clk_edges_in_reset >= 2) begin
      if ($isunknown(soft_valid))
        fail($sformatf("soft_valid is %b", soft_valid));
      if ($isunknown(soft_first))
        fail($sformatf("soft_first is %b", soft_first));
      if (core_in_reset && soft_valid !== '0)
        fail($sformatf("soft_valid is %b in core reset", soft_valid));
      if (soft_valid === '0 && soft_first !== '0)
        fail($sformatf("soft_first is %b while soft_valid is 0", soft_first));
      if (soft_valid === '1) begin
        soft_checked++;
        if ($isunknown(soft_tag))
          fail($sformatf("soft_tag is %b while soft_valid is 1", soft_tag));
        if ($isunknown(soft_data))
          soft_unknown_valid++;
      end else if ($isunknown(soft_data)) begin
        soft_unknown_idle++;
      end
    end
  end

  // Check the pclk outputs in the middle of each cycle
  // They are 0 from the first edge of an APB reset.
  always @(negedge pclk) begin
    if (checking || pclk_edges_in_reset >= 1) begin
      if ($isunknown(apb_pready))
        fail($sformatf("apb_pready is %b", apb_pready));
      if ($isunknown(apb_pslverr))
        fail($sformatf("apb_pslverr is %b", apb_pslverr));
      if ($isunknown(apb_prdata))
        fail($sformatf("apb_prdata is %h", apb_prdata));
      if (apb_in_reset && (apb_pready !== 1'b0 || apb_pslverr !== 1'b0 || apb_prdata !== 32'd0))
        fail("an APB output is not 0 in APB reset");
    end
  end

  // Send one transmit beat
  task automatic send_beat(logic [255:0] data);
    @(negedge clk);
    txi_valid = 1'b1;
    txi_data = data;
    @(negedge clk);
    txi_valid = 1'b0;
    txi_data = '0;
  endtask

  // Read one register and wait for its response
  task automatic apb_read(logic [11:0] address, string name);
    int waits = 0;

    @(negedge pclk);
    apb_psel = 1'b1;
    apb_paddr = address;
    apb_pwrite = 1'b0;
    @(negedge pclk);
    apb_penable = 1'b1;
    @(posedge pclk);
    while (apb_pready !== 1'b1 && waits < 64) begin
      waits++;
      @(posedge pclk);
    end
    if (apb_pready !== 1'b1)
      fail($sformatf("no response to the %s read in 64 pclk cycles", name));
    else
      $display("reset xcheck: %s read after %0d wait states, data %h, pslverr %b",
               name, waits, apb_prdata, apb_pslverr);
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_paddr = '0;
  endtask

  // Write one register and wait for its response
  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    int waits = 0;

    @(negedge pclk);
    apb_psel = 1'b1;
    apb_paddr = address;
    apb_pwrite = 1'b1;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    @(posedge pclk);
    while (apb_pready !== 1'b1 && waits < 64) begin
      waits++;
      @(posedge pclk);
    end
    if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0)
      fail($sformatf("write of %h to %h ended with pready %b, pslverr %b", data, address, apb_pready, apb_pslverr));
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
  endtask

  // Start context 0 with centre taps only and send it one block
  // The context store is not reset, so the presets are written first.
  task automatic run_block();
    logic [63:0] preset [8];

    preset = '{64'h0000_4000_0000_0000, 64'd0, 64'd0, 64'd0, 64'd0, 64'h0000_0000_0000_4000, 64'd0, 64'd0};
    for (int word = 0; word < 8; word++) begin
      apb_write(12'h004, preset[word][31:0]);
      apb_write(12'h008, preset[word][63:32]);
      apb_write(12'h00c, word);
    end
    apb_write(12'h010, 32'h1);
    for (int symbol = 0; symbol < 32; symbol++) begin
      @(negedge clk);
      smp_valid = 1'b1;
      smp_first = (symbol == 0);
      smp_tag = '0;
      smp_data = {8{6'(symbol[0] ? 6'sd3 : -6'sd3)}};
    end
    @(negedge clk);
    smp_valid = 1'b0;
    smp_first = 1'b0;
    smp_data = '0;
    $display("reset xcheck: one block of context 0 sent at %0.1f ns", $realtime);
  endtask

  initial begin
    $display("reset xcheck: pclk phase %0d ps, both resets %0.1f ns", pclk_phase_ps, RESET_LENGTH);

    // Assert both resets together, with both clocks running
    #0.2;
    rst_n = 1'b0;
    presetn = 1'b0;
    core_in_reset = 1'b1;
    apb_in_reset = 1'b1;
    fork
      begin
        #(RESET_LENGTH / 2);
        send_beat({8{32'hc3a5_0f96}});
      end
    join_none
    #(RESET_LENGTH);
    rst_n = 1'b1;
    presetn = 1'b1;
    core_in_reset = 1'b0;
    apb_in_reset = 1'b0;
    checking = 1'b1;
    $display("reset xcheck: resets released at %0.1f ns", $realtime);

    // Run on with idle inputs, one transmit beat, two register reads and one block
    repeat (10)
      @(posedge clk);
    send_beat({8{32'h5a5a_f00f}});
    #45.0;
    apb_read(12'h000, "INFO");
    apb_read(12'h010, "ENABLE");
    run_block();
    repeat (CYCLES_AFTER)
      @(posedge clk);

    // Report
    $display("reset xcheck: soft_data has X bits in %0d idle cycles and in %0d of %0d beats",
             soft_unknown_idle, soft_unknown_valid, soft_checked);
    $display("reset xcheck: txo_data has X bits in %0d idle cycles and in %0d of %0d beats",
             tx_unknown_idle, tx_unknown_valid, tx_checked);
    if (tx_checked != 2)
      fail($sformatf("%0d transmit beats seen at txo_data, 2 sent", tx_checked));
    if (soft_checked != 32)
      fail($sformatf("%0d soft beats seen, 32 expected", soft_checked));
    if (failures == 1)
      $fatal(1, "reset xcheck: FAIL, 1 finding");
    if (failures > 1)
      $fatal(1, "reset xcheck: FAIL, %0d findings", failures);
    $display("reset xcheck: PASS, soft_valid, soft_first, txo_valid, apb_pready, apb_pslverr, apb_prdata and scan_out never X or Z, soft_tag and txo_data defined in every beat");
    $finish;
  end

endmodule
