// ----------------------------------------------------------------------------
// dbf_tb_steer_reset.svh
// Resets in the write phase of a steering update
// ----------------------------------------------------------------------------

// An update writes its words into the coefficient file one per clk_div4
// cycle, from core edge 16W + 40 to 16W + 116 (specification, Section 7.1).
// A clk_div4 soft reset abandons the running update, and rst_n resets every
// domain, so after either no steering word may land again: every word the
// register port then writes must read back as written, and after rst_n the
// NCO frequency words read their reset value of zero (interface, Section
// 2.2). The steering engine's clock runs only while it has work, so a
// request of the engine left standing by the reset would write its last
// word at every clk_div4 edge until the next steering access or update.
// Each case therefore checks the file before any access to the clk_div4
// space, and the update period of 2^12 frames keeps the next update far
// behind the checks. A frame number loaded 200 frames before a multiple of
// 2^12 brings each case's update near.

localparam int STEER_RESET_PERIOD = 12;

// The SOFT_RESET write is started at core edge 16W + STEER_RESET_START, and
// its request rises at the next clk_reg sampling point. The clk_div4 reset
// starts near the acknowledge, which the run prints, so it lands in the
// write phase. The case checks that it did from the NCO frequency words.
localparam int STEER_RESET_START = 30;

// rst_n falls just after core edge 16W + 78, in the middle of the write
// phase: aircraft 1's frequency word lands at 16W + 76 and aircraft 2's first
// pair word at 16W + 80
localparam int STEER_RESET_HARD = 78;

function automatic logic [31:0] steer_reset_word(int round, int aircraft, int word);
  return {4'ha, 4'(round), 4'(word), 4'(aircraft), 16'h5c3a ^ 16'(97 * (5 * aircraft + word + 1))};
endfunction

function automatic logic [31:0] steer_reset_doppler(int round, int aircraft);
  return {8'h3c, 4'(round), 4'(aircraft), 16'h1234 + 16'(aircraft)};
endfunction

// First update frame, a multiple of 2^12, that leaves room for the accesses
function automatic logic [31:0] steer_reset_frame(int accesses);
  logic [31:0] earliest;
  earliest = number_now() + 32'(8 * accesses + 24);
  return (earliest + 32'h0000_0fff) & ~32'h0000_0fff;
endfunction

// k = 0 waypoints for frame W, so the update of W writes new Dopplers
task automatic steer_reset_push(logic [31:0] frame, int round);
  reg_write(ADDR_WAYPOINT_FRAME, frame);
  for (int a = 0; a < 4; a++) begin
    reg_write(ADDR_WAYPOINT_DOPPLER, steer_reset_doppler(round, a));
    reg_write(ADDR_WAYPOINT_PUSH, {6'd0, 2'(a), 4'd0, 4'd0, 8'(9 + a), 8'd0});
  end
  if (reached(frame, number_now() + 32'd8)) bench_fail("steer_reset: bench: waypoint frame passed during the pushes");
endtask

// Every pair word and NCO frequency word written by the register port, then
// read back, with no access to the clk_div4 space in between
task automatic steer_reset_words(string name, int round);
  logic [31:0] value;
  int          pair;
  for (int a = 0; a < 4; a++) begin
    for (int w = 0; w < 5; w++) write_aircraft_word(a, w, steer_reset_word(round, a, w));
  end
  for (int a = 0; a < 4; a++) begin
    for (int w = 0; w < 5; w++) begin
      value = steer_reset_word(round, a, w);
      pair  = 4 * w + a;
      if (w == 4) begin
        reg_expect(ADDR_NCO_FREQ + 12'(a), 32'hffff_ffff, value,
                   $sformatf("steer_reset: %s, NCO_FREQ%0d", name, a));
      end else begin
        reg_expect(ADDR_PAIR + 12'(2 * pair), 32'hffff_ffff, ~value,
                   $sformatf("steer_reset: %s, PAIR_WEIGHT(%0d)", name, pair));
        reg_expect(ADDR_PAIR + 12'(2 * pair + 1), 32'hffff_ffff, value & 32'h003f_ffff,
                   $sformatf("steer_reset: %s, PAIR_DELAY(%0d)", name, pair));
      end
    end
  end
endtask

task automatic wait_edge_index(int target);
  if (cyc >= target) bench_fail($sformatf("steer_reset: bench: edge %0d already passed at %0d", target, cyc));
  while (cyc < target) @(posedge clk_core);
endtask

task automatic test_steer_reset();
  logic [31:0] frame;
  string       name;

  reg_write(ADDR_UPDATE_PERIOD, 32'(STEER_RESET_PERIOD));
  reg_write(ADDR_STEER_CONTROL, 32'h1);

  // clk_div4 soft reset in the write phase of the update of frame W
  name  = "clk_div4 soft reset in an update";
  load_frame_number(32'h0001_0000 - 32'd200);
  frame = steer_reset_frame(12);
  steer_reset_push(frame, 1);
  wait_number(frame);
  wait_edge_index(edge_of(frame, STEER_RESET_START, cyc));
  reg_write(ADDR_SOFT_RESET, 32'h4);
  $display("steer_reset: SOFT_RESET written from edge 16W + %0d to 16W + %0d",
           last_start_edge - edge_of(frame, 0, cyc), last_ack_edge - edge_of(frame, 0, cyc));
  reg_poll(ADDR_SOFT_RESET, 2, 0, {name, ", reset end"});

  // Aircraft 0's frequency word lands at 16W + 56 and aircraft 3's at
  // 16W + 116, and no earlier update wrote any
  reg_expect(ADDR_NCO_FREQ, 32'hffff_ffff, steer_reset_doppler(1, 0),
             {"steer_reset: bench: ", name, ": the update had not reached aircraft 0's words"});
  reg_expect(ADDR_NCO_FREQ + 12'd3, 32'hffff_ffff, 32'h0,
             {"steer_reset: bench: ", name, ": the reset came after aircraft 3's words"});
  steer_reset_words(name, 2);

  // rst_n in the write phase of the next update
  name  = "rst_n in an update";
  load_frame_number(32'h0002_0000 - 32'd200);
  frame = steer_reset_frame(10);
  steer_reset_push(frame, 3);
  wait_number(frame);
  wait_edge_index(edge_of(frame, STEER_RESET_HARD, cyc));
  #(0.37);
  enter_reset();
  #(30.0);
  leave_reset();
  align_block();
  for (int a = 0; a < 4; a++) begin
    reg_expect(ADDR_NCO_FREQ + 12'(a), 32'hffff_ffff, 32'h0, $sformatf("steer_reset: %s, NCO_FREQ%0d reset value", name, a));
  end
  steer_reset_words(name, 4);
endtask
