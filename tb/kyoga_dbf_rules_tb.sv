// ----------------------------------------------------------------------------
// kyoga_dbf_rules_tb.sv
// Fresh flags and steering coefficient words at the ports
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module kyoga_dbf_rules_tb;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic        clk_core;
  logic        clk_reg;
  logic        rst_n;
  logic        div_sync;
  logic [31:0] smp_data;
  logic [1:0]  smp_ant;
  logic        smp_frame;
  logic        smp_phase;
  logic [19:0] cmb_i;
  logic [19:0] cmb_q;
  logic [1:0]  cmb_tag;
  logic        cmb_valid;
  logic        cmb_phase;
  logic        reg_req;
  logic        reg_we;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        scan_en;
  logic        scan_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  kyoga_dbf dut (
    .clk_core  (clk_core),
    .clk_reg   (clk_reg),
    .rst_n     (rst_n),
    .div_sync  (div_sync),
    .smp_data  (smp_data),
    .smp_ant   (smp_ant),
    .smp_frame (smp_frame),
    .smp_phase (smp_phase),
    .cmb_i     (cmb_i),
    .cmb_q     (cmb_q),
    .cmb_tag   (cmb_tag),
    .cmb_valid (cmb_valid),
    .cmb_phase (cmb_phase),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] CORE_CONTROL     = 12'h100;
  localparam logic [11:0] CLOCK_STATUS     = 12'h102;
  localparam logic [11:0] VALID_STATUS     = 12'h104;
  localparam logic [11:0] NCO_FREQ         = 12'h110;
  localparam logic [11:0] PAIR_WEIGHT      = 12'h120;
  localparam logic [11:0] STEER_CONTROL    = 12'h800;
  localparam logic [11:0] UPDATE_PERIOD    = 12'h801;
  localparam logic [11:0] STEER_STATUS     = 12'h802;
  localparam logic [11:0] DELAY_BIAS       = 12'h803;
  localparam logic [11:0] POSITION         = 12'h804;
  localparam logic [11:0] PANEL_OFFSET     = 12'h808;
  localparam logic [11:0] WAYPOINT_DOPPLER = 12'h810;
  localparam logic [11:0] WAYPOINT_PUSH    = 12'h811;
  localparam logic [11:0] QUEUE_LEVEL      = 12'h812;
  localparam logic [11:0] DIRECTION        = 12'h814;
  localparam logic [11:0] DOPPLER          = 12'h818;
  localparam logic [11:0] STEER_TABLE      = 12'h900;
  localparam logic [11:0] WEIGHT_TABLE     = 12'hC00;

  localparam int ACK_LIMIT = 400;

  // ==========================================================================
  // Clocks and watchdog
  // ==========================================================================

  real   period_ns;
  int    errors;
  string test_name;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.8889;
    clk_core = 0;
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  // clk_reg starts at an odd offset because it is asynchronous
  initial begin
    clk_reg = 0;
    #3.217;
    forever #5.0 clk_reg = ~clk_reg;
  end

  initial begin
    #400us;
    $display("BENCH FAIL watchdog expired in %s", test_name);
    $finish;
  end

  task automatic bench_fail(string reason);
    errors++;
    $display("BENCH FAIL %s", reason);
  endtask

  // ==========================================================================
  // Register port
  // ==========================================================================

  task automatic reg_edge();
    @(posedge clk_reg);
    #2.5;
  endtask

  task automatic reg_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data);
    int waited;
    reg_req   = 1;
    reg_we    = write;
    reg_addr  = address;
    reg_wdata = data;

    waited = 0;
    do begin
      reg_edge();
      waited++;
    end while (reg_ack !== 1'b1 && waited < ACK_LIMIT);
    if (reg_ack !== 1'b1) bench_fail($sformatf("no reg_ack for address 0x%03h", address));
    read_data = reg_rdata;
    reg_req   = 0;
    reg_we    = 0;

    waited = 0;
    do begin
      reg_edge();
      waited++;
    end while (reg_ack !== 1'b0 && waited < ACK_LIMIT);
    if (reg_ack !== 1'b0) bench_fail($sformatf("reg_ack stuck high after address 0x%03h", address));
    if (reg_rdata !== 32'd0) bench_fail("reg_rdata not zero while reg_ack is low");
    reg_edge();
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] ignored;
    reg_transfer(1, address, data, ignored);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    reg_transfer(0, address, 32'd0, data);
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] mask, logic [31:0] wanted, string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (wanted & mask)) begin
      bench_fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h",
                           what, address, data, wanted, mask));
    end
  endtask

  // Polls one bit until it reads the wanted value
  task automatic wait_bit(logic [11:0] address, int position, bit wanted, string what);
    logic [31:0] data;
    int          polls;
    polls = 0;
    do begin
      reg_read(address, data);
      polls++;
    end while (data[position] !== wanted && polls < 50);
    if (data[position] !== wanted) bench_fail($sformatf("%s: 0x%03h bit %0d never read %0d", what, address, position, wanted));
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  // ==========================================================================
  // Reset and alignment
  // ==========================================================================

  task automatic power_up();
    logic [31:0] status;
    scan_en   = 0;
    scan_mode = 0;
    scan_in   = 0;
    div_sync  = 0;
    smp_data  = 0;
    smp_ant   = 0;
    smp_frame = 0;
    reg_req   = 0;
    reg_we    = 0;
    reg_addr  = 0;
    reg_wdata = 0;
    rst_n     = 1;
    #4.1;
    rst_n = 0;
    #40.3;
    rst_n = 1;
    wait_core(40);

    // One in-phase or out-of-phase pulse aligns the dividers
    @(posedge clk_core);
    #(period_ns / 4.0);
    div_sync = 1;
    @(posedge clk_core);
    #(period_ns / 4.0);
    div_sync = 0;
    wait_core(32);
    reg_expect(CLOCK_STATUS, 32'h3, 32'h1, "alignment");
  endtask

  // ==========================================================================
  // Fresh flags
  // ==========================================================================

  // Word w of aircraft a: pair 4w + a for w < 4, else its NCO word
  task automatic write_word(int aircraft, int word, logic [31:0] value);
    int pair;
    pair = 4 * word + aircraft;
    if (word == 4) begin
      reg_write(NCO_FREQ + 12'(aircraft), value);
    end else begin
      reg_write(PAIR_WEIGHT + 12'(2 * pair), ~value);
      reg_write(PAIR_WEIGHT + 12'(2 * pair + 1), value & 32'h003f_ffff);
    end
  endtask

  task automatic test_fresh();
    logic [31:0] value;
    for (int a = 0; a < 4; a++) begin
      for (int w = 0; w < 5; w++) begin
        reg_write(CORE_CONTROL, 32'(1 << a));
        wait_bit(VALID_STATUS, a, 1, "enable");
        wait_core(48);
        reg_expect(VALID_STATUS, 32'(1 << (4 + a)), 32'h0, $sformatf("fresh after enable, aircraft %0d", a));

        for (int other = 0; other < 5; other++) begin
          if (other != w) write_word(a, other, 32'h0001_0000 * 32'(a) + 32'h0123 * 32'(other + 1));
        end
        reg_expect(VALID_STATUS, 32'(1 << (4 + a)), 32'h0,
                   $sformatf("fresh without word %0d, aircraft %0d", w, a));

        // A weight alone only stages
        if (w < 4) begin
          reg_write(PAIR_WEIGHT + 12'(2 * (4 * w + a)), 32'h7fff_8001);
          reg_expect(VALID_STATUS, 32'(1 << (4 + a)), 32'h0,
                     $sformatf("fresh after staged weight %0d, aircraft %0d", w, a));
        end

        value = 32'h0002_0000 + 32'(w * 16 + a);
        write_word(a, w, value);
        reg_expect(VALID_STATUS, 32'(1 << (4 + a)), 32'(1 << (4 + a)),
                   $sformatf("fresh with word %0d, aircraft %0d", w, a));

        reg_write(CORE_CONTROL, 32'h0);
        wait_bit(VALID_STATUS, a, 0, "disable");
        wait_core(48);
      end
    end
  endtask

  // ==========================================================================
  // Steering words
  // ==========================================================================

  function automatic logic [15:0] table_sine(int bin);
    return 16'(16 * bin + 7);
  endfunction

  function automatic logic [31:0] table_weight(int m, int bin);
    return {4'h3, 4'(m), 8'(bin), 8'(bin) ^ 8'h5a, 4'(m), 4'hc};
  endfunction

  task automatic steer_to(int targets [4], logic [31:0] dopplers [4]);
    logic [15:0] sine;
    for (int a = 0; a < 4; a++) begin
      reg_write(WAYPOINT_DOPPLER, dopplers[a]);
      reg_write(WAYPOINT_PUSH, {6'd0, 2'(a), 4'd0, 4'd0, 8'(targets[a]), 8'd0});
    end

    // The first update takes the waypoint, the second moves to it
    wait_core(4 * 128);
    wait_bit(STEER_STATUS, 8, 0, "update end");

    for (int a = 0; a < 4; a++) begin
      sine = table_sine(targets[a]);
      reg_expect(DIRECTION + 12'(a), 32'hffff_ffff, {16'd0, 8'(targets[a]), 8'd0}, $sformatf("direction %0d", a));
      reg_expect(DOPPLER + 12'(a), 32'hffff_ffff, dopplers[a], $sformatf("doppler %0d", a));
      reg_expect(NCO_FREQ + 12'(a), 32'hffff_ffff, dopplers[a], $sformatf("NCO word %0d", a));
      for (int m = 0; m < 4; m++) begin
        reg_expect(PAIR_WEIGHT + 12'(2 * (4 * m + a)), 32'hffff_ffff, table_weight(m, targets[a]),
                   $sformatf("weight of pair %0d", 4 * m + a));
        reg_expect(PAIR_WEIGHT + 12'(2 * (4 * m + a) + 1), 32'hffff_ffff, {16'd0, sine},
                   $sformatf("delay of pair %0d", 4 * m + a));
      end
    end
    reg_expect(QUEUE_LEVEL, 32'hffff_ffff, 32'h0, "queues empty");
    reg_expect(STEER_STATUS, 32'h3, 32'h0, "steering flags");
  endtask

  task automatic test_steer_words();
    int          first_bins [4]  = '{4, 6, 9, 11};
    int          second_bins [4] = '{13, 7, 8, 2};
    logic [31:0] first_dopplers [4]  = '{32'h0123_4567, 32'hfedc_ba98, 32'h0000_0321, 32'h8000_0011};
    logic [31:0] second_dopplers [4] = '{32'h7654_3210, 32'h0000_ffff, 32'hffff_0001, 32'h1357_9bdf};

    reg_write(UPDATE_PERIOD, 32'd8);
    reg_write(DELAY_BIAS, 32'd0);
    for (int m = 0; m < 4; m++) begin
      reg_write(PANEL_OFFSET + 12'(m), 32'd0);
      reg_write(POSITION + 12'(m), 32'd2048);
    end
    for (int i = 0; i < 256; i++) reg_write(STEER_TABLE + 12'(i), {table_sine(i), 16'd0});
    for (int m = 0; m < 4; m++) begin
      for (int i = 0; i < 16; i++) reg_write(WEIGHT_TABLE + 12'(256 * m + i), table_weight(m, i));
    end

    reg_write(CORE_CONTROL, 32'hf);
    wait_core(64);
    reg_expect(VALID_STATUS, 32'hf, 32'hf, "enables");

    reg_write(STEER_CONTROL, 32'h1);
    steer_to(first_bins, first_dopplers);
    steer_to(second_bins, second_dopplers);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    errors = 0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "fresh";
    power_up();
    case (test_name)
      "fresh":       test_fresh();
      "steer_words": test_steer_words();
      default:       bench_fail($sformatf("unknown test %s", test_name));
    endcase
    wait_core(64);
    $display("%s: %0d errors", test_name, errors);
    if (errors == 0) $display("BENCH PASS");
    $finish;
  end

endmodule
