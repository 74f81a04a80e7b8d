// Scan shift through all eight chains of the netlist, then capture with each clock
module scan_shift_tb;

  localparam real PERIOD_NS = 40.0;
  localparam int CHAINS = 8;
  localparam int MARGIN = 256;
  localparam int SHOWN = 10;

  // Both clocks run one waveform in shift, as on the tester. In a capture
  // cycle either one can be held low.
  logic       clock = 1'b0;
  logic       clk_pulse = 1'b1;
  logic       sc_clk_pulse = 1'b1;
  logic       scan_enable = 1'b1;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;
  wire        clk = clock & clk_pulse;
  wire        sc_clk = clock & sc_clk_pulse;

  always #(PERIOD_NS / 2.0) clock = ~clock;

  hcm dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .sc_clk       (sc_clk),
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
  string      kind [CHAINS];
  string      load [CHAINS];
  int         cycles = 0;
  int         longest = 0;
  int         failures = 0;
  int         seed = 1;
  logic [7:0] sent [];
  logic [7:0] seen [];
  logic [7:0] pattern [];
  logic [7:0] unloaded [];
  logic [7:0] reference [];

  // The bit that chain c shows at cycle k was sent at cycle k - delay
  function automatic bit follows(int chain, int delay);
    for (int k = delay; k < cycles; k++) begin
      if (seen[k][chain] !== sent[k - delay][chain]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // One shift per place of the longest chain, starting at a falling edge:
  // the chains unload what they hold and load the pattern. The flip-flop at
  // place p of a chain of n leaves after n - 1 - p shifts and takes the bit
  // sent n - 1 - p shifts before the end.
  task automatic exchange();
    for (int k = 0; k < longest; k++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int place = length[chain] - 1 - k;
        automatic int next = longest - 1 - k;
        if (place >= 0) begin
          unloaded[place][chain] = scan_out[chain];
        end
        scan_in[chain] = (next < length[chain]) ? pattern[next][chain] : 1'b0;
      end
      @(negedge clock);
    end
  endtask

  // One capture cycle with scan_en low, starting at a falling edge
  task automatic capture(bit pulse_clk, bit pulse_sc_clk);
    scan_enable = 1'b0;
    clk_pulse = pulse_clk;
    sc_clk_pulse = pulse_sc_clk;
    @(negedge clock);
    scan_enable = 1'b1;
    clk_pulse = 1'b1;
    sc_clk_pulse = 1'b1;
  endtask

  // Every place against what its kind must hold after the capture:
  //   0, 1  free spare on clk, loads its tied value
  //   h     used spare whose gate the capture keeps shut, holds
  //   c, s  flip-flop on clk or sc_clk, holds while its clock rests and
  //         loads what it loaded with both clocks while only its own pulses
  //   C, S  the same fed by an SRAM macro, judged only while it holds
  // With both clocks the c and s places give the reference and are not judged.
  task automatic judge(string name, bit pulse_clk, bit pulse_sc_clk);
    int judged = 0;
    int wrong = 0;
    int spares = 0;
    int spare_wrong = 0;
    int unjudged = 0;
    int unknown = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int place = 0; place < length[chain]; place++) begin
        automatic byte what = kind[chain][place];
        automatic logic loaded = pattern[place][chain];
        automatic logic got = unloaded[place][chain];
        automatic logic want;
        automatic bit spare = what inside {"0", "1", "h"};
        automatic bit clocked = (what inside {"0", "1", "c", "C"}) ? pulse_clk : (what inside {"s", "S"}) ? pulse_sc_clk : 1'b0;
        if (what inside {"0", "1"}) begin
          want = clocked ? (what == "1") : loaded;
        end else if (!clocked) begin
          want = loaded;
        end else if (what inside {"C", "S"}) begin
          unjudged++;
          continue;
        end else if (pulse_clk && pulse_sc_clk) begin
          unjudged++;
          unknown += $isunknown(got);
          continue;
        end else begin
          want = reference[place][chain];
        end
        judged++;
        spares += spare;
        if (got !== want || $isunknown(want)) begin
          wrong++;
          spare_wrong += spare;
          if (wrong <= SHOWN) begin
            $error("capture %s: chain %0d place %0d (%c) unloads %b, not %b", name, chain, place, what, got, want);
          end
        end
      end
    end
    if (pulse_clk && pulse_sc_clk) begin
      reference = unloaded;
    end
    $display("scan capture %s: %0d of %0d places wrong, %0d of %0d spare flip-flops wrong, %0d unjudged, %0d unknown in the reference",
             name, wrong, judged, spare_wrong, spares, unjudged, unknown);
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] <= 0) begin
        $fatal(1, "no length for chain %0d", chain);
      end
      if (!$value$plusargs($sformatf("kind%0d=%%s", chain), kind[chain]) || kind[chain].len() != length[chain]) begin
        $fatal(1, "no kind for each place of chain %0d", chain);
      end
      if (!$value$plusargs($sformatf("load%0d=%%s", chain), load[chain]) || load[chain].len() != length[chain]) begin
        $fatal(1, "no load for each place of chain %0d", chain);
      end
      for (int place = 0; place < length[chain]; place++) begin
        if (!(kind[chain][place] inside {"0", "1", "h", "c", "C", "s", "S"}) || !(load[chain][place] inside {"0", "1", "x"})) begin
          $fatal(1, "chain %0d place %0d: unknown kind %c or load %c", chain, place, kind[chain][place], load[chain][place]);
        end
      end
      cycles = (length[chain] + MARGIN > cycles) ? length[chain] + MARGIN : cycles;
      longest = (length[chain] > longest) ? length[chain] : longest;
    end
    sent = new[cycles];
    seen = new[cycles];

    // Shift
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

    // Capture pattern
    // Random bits, except where the chain query asks for a value: spares
    // get the complement of what they would load, and the flip-flops ahead
    // of a used spare's gate keep that gate shut.
    pattern = new[longest];
    unloaded = new[longest];
    reference = new[longest];
    for (int place = 0; place < longest; place++) begin
      pattern[place] = 8'($urandom);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (place < length[chain] && load[chain][place] != "x") begin
          pattern[place][chain] = (load[chain][place] == "1");
        end
      end
    end

    // The same pattern before each capture
    @(negedge clock);
    exchange();
    capture(1'b1, 1'b1);
    exchange();
    judge("clk+sc_clk", 1'b1, 1'b1);
    capture(1'b1, 1'b0);
    exchange();
    judge("clk", 1'b1, 1'b0);
    capture(1'b0, 1'b1);
    exchange();
    judge("sc_clk", 1'b0, 1'b1);
    $finish;
  end

endmodule
