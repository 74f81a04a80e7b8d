// Scan shift through all eight chains of the netlist, and one capture
module scan_shift_tb;

  localparam real PERIOD_NS = 40.0;
  localparam int CHAINS = 8;
  localparam int MARGIN = 256;

  // Both clocks run one waveform in shift, as on the tester
  logic       clock = 1'b0;
  logic       scan_enable = 1'b1;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  always #(PERIOD_NS / 2.0) clock = ~clock;

  hcm dut (
    .clk          (clock),
    .rst_n        (1'b1),
    .sc_clk       (clock),
    .sc_rst_n     (1'b1),
    .test_mode    (1'b1),
    .scan_en      (scan_enable),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .cand_valid   (1'b0),
    .cand_frame   (1'b0),
    .cand_event   (1'b0),
    .cand_cell    (10'd0),
    .cand_mask    (6'd0),
    .cand_stub    (198'd0),
    .surv_valid   (),
    .surv_last    (),
    .surv_event   (),
    .surv_cell    (),
    .surv_pattern (),
    .surv_grade   (),
    .surv_stub_id (),
    .reg_req      (1'b0),
    .reg_write    (1'b0),
    .reg_addr     (8'd0),
    .reg_wdata    (32'd0),
    .reg_rdata    (),
    .reg_ack      ()
  );

  int         length [CHAINS];
  int         cycles = 0;
  int         failures = 0;
  int         seed = 1;
  logic [7:0] sent [];
  logic [7:0] seen [];
  int         spares [CHAINS][$];
  int         longest = 0;
  int         spare_count = 0;
  int         spare_failures = 0;
  logic [7:0] captured [];

  // The bit that chain c shows at cycle k was sent at cycle k - delay
  function automatic bit follows(int chain, int delay);
    for (int k = delay; k < cycles; k++) begin
      if (seen[k][chain] !== sent[k - delay][chain]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] <= 0) begin
        $fatal(1, "no length for chain %0d", chain);
      end
      cycles = (length[chain] + MARGIN > cycles) ? length[chain] + MARGIN : cycles;
      longest = (length[chain] > longest) ? length[chain] : longest;
      void'($value$plusargs($sformatf("spares%0d=%%d", chain), spare_count));
      for (int index = 0; index < spare_count; index++) begin
        int place;
        if (!$value$plusargs($sformatf("spare%0d_%0d=%%d", chain, index), place) || place < 0 || place >= length[chain]) begin
          $fatal(1, "no place for spare %0d of chain %0d", index, chain);
        end
        spares[chain].push_back(place);
      end
    end
    sent = new[cycles];
    seen = new[cycles];

    // Scan data changes and scan_out is read at the falling edge, half a
    // period away from the capturing edge.
    for (int k = 0; k < cycles; k++) begin
      @(negedge clock);
      seen[k] = scan_out;
      sent[k] = 8'($urandom);
      scan_in = sent[k];
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int delay = -1;
      for (int candidate = 1; candidate <= cycles - MARGIN; candidate++) begin
        if (follows(chain, candidate)) begin
          delay = candidate;
          break;
        end
      end
      $display("chain %0d: %0d flip-flops, pattern out after %0d shift cycles", chain, length[chain], delay);
      if (delay != length[chain]) begin
        failures++;
        $error("chain %0d shifts out after %0d cycles, not %0d", chain, delay, length[chain]);
      end
    end
    $display("scan shift: %0d of %0d chains wrong after %0d cycles at %.0f ns", failures, CHAINS, cycles, PERIOD_NS);

    // Capture
    // Every flip-flop is loaded with 1, one pulse with scan_en low and
    // test_mode high takes each D, and the chains are shifted out. The spare
    // flip-flops' D is tied low and their gate is enabled by test_mode, so
    // each must read 0, not the 1 that it held.
    for (int k = 0; k < longest; k++) begin
      @(negedge clock);
      scan_in = '1;
    end
    @(negedge clock);
    scan_enable = 1'b0;
    @(negedge clock);
    scan_enable = 1'b1;
    captured = new[longest];
    for (int k = 0; k < longest; k++) begin
      captured[k] = scan_out;
      @(negedge clock);
    end

    // The flip-flop at place p of a chain of n leaves first after n - 1 - p cycles
    spare_count = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      foreach (spares[chain][index]) begin
        automatic logic value = captured[length[chain] - 1 - spares[chain][index]][chain];
        spare_count++;
        if (value !== 1'b0) begin
          spare_failures++;
          $error("chain %0d: the spare flip-flop at place %0d captured %b, not its tied 0", chain, spares[chain][index], value);
        end
      end
    end
    $display("scan capture: %0d of %0d spare flip-flops wrong", spare_failures, spare_count);
    $finish;
  end

endmodule
