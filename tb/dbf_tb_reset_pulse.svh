// ----------------------------------------------------------------------------
// dbf_tb_reset_pulse.svh
// Short rst_n pulses between clk_reg edges
// ----------------------------------------------------------------------------

// Rising clk_reg edges
int clk_reg_rises;

always @(posedge clk_reg) clk_reg_rises++;

// ============================================================================
// Pulse and checks
// ============================================================================

// Every write of the run carries its own word, so a replayed one shows
function automatic logic [31:0] pulse_word(int index, int write);
  return {8'h74, 8'(index), 8'h5a ^ 8'(write), 8'h47};
endfunction

// No least width is given for rst_n, so the pulse may start and end between
// two rising clk_reg edges while clk_core still sees a few
task automatic reset_pulse(string name, real offset_ns, real width_ns);
  int rises;
  int first_edge;
  wait_edges(30);
  @(posedge clk_reg);
  #(offset_ns);
  rises      = clk_reg_rises;
  first_edge = cyc;
  enter_reset();
  #(width_ns);
  leave_reset();
  if (clk_reg_rises != rises) bench_fail({name, ": bench: the rst_n pulse held a rising clk_reg edge"});
  $display("reset_pulse: %s, %0d clk_core edges in the pulse", name, cyc - first_edge);
  wait_edges(400);
endtask

task automatic check_after_pulse(string name, int index);
  logic [31:0] word;

  // Reset values
  reg_expect(ADDR_ID,             32'hffff_ffff, 32'h4B44_4246, {name, ", ID"});
  reg_expect(ADDR_SCRATCH,        32'hffff_ffff, 32'h0,         {name, ", reset value"});
  reg_expect(ADDR_ACTIVATE_FRAME, 32'hffff_ffff, 32'h0,         {name, ", reset value"});
  reg_expect(ADDR_FRAME_LOAD,     32'hffff_ffff, 32'h0,         {name, ", reset value"});
  reg_expect(ADDR_CLOCK_STATUS,   32'h1f,        32'h0,         {name, ", not aligned"});
  align_block();
  reg_expect(ADDR_DELAY_BIAS,     32'hffff_ffff, 32'h0,         {name, ", reset value"});
  reg_expect(ADDR_STEER_CONTROL,  32'hffff_ffff, 32'h0,         {name, ", reset value"});

  // Write and read-back per space
  word = pulse_word(index, 4);
  reg_write(ADDR_SCRATCH, ~word);
  reg_write(ADDR_ACTIVATE_FRAME, word);
  reg_write(ADDR_DELAY_BIAS, pulse_word(index, 5));
  reg_expect(ADDR_SCRATCH,        32'hffff_ffff, ~word,                                 {name, ", read-back"});
  reg_expect(ADDR_ACTIVATE_FRAME, 32'hffff_ffff, word,                                  {name, ", read-back"});
  reg_expect(ADDR_DELAY_BIAS,     32'hffff_ffff, pulse_word(index, 5) & 32'h00ff_ffff, {name, ", read-back"});
  reg_expect(ADDR_ID,             32'hffff_ffff, 32'h4B44_4246,                         {name, ", ID"});
endtask

// ============================================================================
// Run
// ============================================================================

// The request and acknowledge toggles change once per access, so one, two
// and three writes before a pulse leave them in both states
task automatic test_reset_pulse();
  real         offsets [2] = '{0.001, 0.3};
  real         widths [2]  = '{2.5, 6.0};
  logic [11:0] targets [2] = '{ADDR_ACTIVATE_FRAME, ADDR_DELAY_BIAS};
  int          index;
  string       pulse;
  string       name;

  index = 0;
  foreach (offsets[o]) begin
    foreach (widths[w]) begin
      pulse = $sformatf("%0.1f ns pulse %0d ps after clk_reg", widths[w], int'(offsets[o] * 1000.0));

      // Every pulse shape starts from a long reset, so a port left hung by
      // the shape before cannot hide its cases
      if (index != 0) power_up();

      // Writes to one space
      foreach (targets[t]) begin
        for (int writes = 1; writes <= 3; writes++) begin
          name = $sformatf("%0d writes to 0x%03h, %s", writes, targets[t], pulse);
          for (int n = 0; n < writes; n++) reg_write(targets[t], pulse_word(index, n));
          reset_pulse(name, offsets[o], widths[w]);
          check_after_pulse(name, index);
          index++;
        end
      end

      // clk_core read, then clk_div4 read
      name = $sformatf("reads of 0x%03h and 0x%03h, %s", ADDR_FRAME_LOAD, ADDR_STEER_CONTROL, pulse);
      reg_expect(ADDR_FRAME_LOAD,    32'hffff_ffff, 32'h0, {name, ", before the pulse"});
      reg_expect(ADDR_STEER_CONTROL, 32'hffff_ffff, 32'h0, {name, ", before the pulse"});
      reset_pulse(name, offsets[o], widths[w]);
      check_after_pulse(name, index);
      index++;
    end
  end
endtask
