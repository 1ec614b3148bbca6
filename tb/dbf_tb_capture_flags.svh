// ----------------------------------------------------------------------------
// dbf_tb_capture_flags.svh
// CAPTURE_STATUS flags: cleared by a write of ones to CAPTURE_STATUS only
// ----------------------------------------------------------------------------

// The flags are sticky and write-one-to-clear (interface, Section 2.2). Only
// a write to CAPTURE_STATUS clears them, at the access that carries it: a
// flag raised after that write stays set until the next clearing write,
// and a write of ones to any other clk_core register leaves every flag set.
// The write data of an access stays at the clk_core end until the next
// access there, so each case leaves no access between the write and the
// error, or between the write and the read that checks the flag.

task automatic capture_flags_expect(string name, logic [2:0] wanted);
  logic [31:0] data;
  reg_read(ADDR_CAPTURE_STATUS, data);
  $display("capture_flags: %s: CAPTURE_STATUS 0x%08h", name, data);
  if (data[2:0] !== wanted) begin
    bench_fail($sformatf("capture_flags: %s: flags %b, expected %b", name, data[2:0], wanted));
  end
endtask

task automatic capture_flags_case(inject_e kind, int position, string name);
  logic [2:0] raised;

  // A clearing write, then an error before any other access
  reg_write(ADDR_CAPTURE_STATUS, 32'h7);
  north_flags = 0;
  inject_error(kind, position);
  wait_frames(2);
  raised = north_flags;
  if (raised == 3'b000) bench_fail({"capture_flags: bench: ", name, " raised no flag"});
  capture_flags_expect({name, " after a clearing write"}, raised);

  // The flags cleared and read, then an error, then writes that must not
  // clear it: ones to a read-only clk_core register, zero to CAPTURE_STATUS
  reg_write(ADDR_CAPTURE_STATUS, 32'h7);
  capture_flags_expect({name, " cleared"}, 3'b000);
  north_flags = 0;
  inject_error(kind, position);
  wait_frames(2);
  if (north_flags != raised) bench_fail({"capture_flags: bench: ", name, " raised other flags the second time"});
  capture_flags_expect({name, " after a read"}, raised);
  reg_write(ADDR_NCO_CAPTURED, 32'hffff_ffff);
  wait_frames(2);
  capture_flags_expect({name, " after a write of ones to NCO_CAPTURED0"}, raised);
  reg_write(ADDR_CAPTURE_STATUS, 32'h0);
  wait_frames(2);
  capture_flags_expect({name, " after a write of zero"}, raised);

  reg_write(ADDR_CAPTURE_STATUS, 32'h7);
  reg_expect(ADDR_CAPTURE_STATUS, 32'h7, 32'h0, {"capture_flags: ", name, " after a write of ones"});
  wait_valid(4'hf, GOOD_FRAMES + 16);
  reg_expect(ADDR_CAPTURE_STATUS, 32'h007f_0007, 32'(GOOD_FRAMES) << 16,
             {"capture_flags: ", name, " once the sums are valid again"});
endtask

task automatic test_capture_flags();
  source_mode = SOURCE_RANDOM;
  start_traffic(4'hf);
  wait_valid(4'hf, 200);
  reg_write(ADDR_CAPTURE_STATUS, 32'h7);
  reg_expect(ADDR_CAPTURE_STATUS, 32'h7, 32'h0, "capture_flags: before the errors");
  capture_flags_case(INJECT_MISSING, 0, "missing strobe");
  capture_flags_case(INJECT_MISMATCH, 2, "antenna mismatch");
endtask
