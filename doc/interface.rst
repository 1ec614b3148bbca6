.. ----------------------------------------------------------------------------
.. interface.rst
.. Ports, registers and access rules of Kyoga-DBF
.. ----------------------------------------------------------------------------

===========================
Kyoga-DBF interface
===========================

Kyoga-DBF is one slice of a four-antenna, four-aircraft receive beamformer.
This document gives everything that can be seen at its ports and registers.
Formats, the frame schedule and the arithmetic are in the specification
(Kyoga-DBF specification, Sections 2 to 7), and the section numbers below
refer to it where a rule is stated there.

1. Ports
========

1.1 Port list
-------------

The block has the ports below. Directions are seen from the block. Every
divided-clock interface carries the phase of its clock on clk_core, because
the divided clocks are made on the block and are not ports.

============== ===== ====== ========== =========================================
Port           Dir   Width  Clock      Function
============== ===== ====== ========== =========================================
clk_core       in    1      \-         core clock, 1125 or 1250 MHz by grade,
                                       from the chip PLL
clk_reg        in    1      \-         register clock, 100 MHz, asynchronous
rst_n          in    1      \-         block reset, active low, asynchronous
div_sync       in    1      clk_core   divider sync pulse
smp_data       in    32     clk_div4   sample, I in 31:16, Q in 15:0
smp_ant        in    2      clk_div4   antenna of the sample
smp_frame      in    1      clk_div4   frame strobe, high on the antenna 0 beat
smp_phase      out   1      clk_core   high in the core cycle that ends with a
                                       rising edge of clk_div4
cmb_i          out   20     clk_div2   partial sum, in-phase part
cmb_q          out   20     clk_div2   partial sum, quadrature part
cmb_tag        out   2      clk_div2   aircraft of the partial sum
cmb_valid      out   1      clk_div2   partial sum valid
cmb_phase      out   1      clk_core   high in the core cycle that ends with a
                                       rising edge of clk_div2
reg_req        in    1      clk_reg    register request
reg_we         in    1      clk_reg    write (1) or read (0)
reg_addr       in    12     clk_reg    word address
reg_wdata      in    32     clk_reg    write data
reg_ack        out   1      clk_reg    register acknowledge
reg_rdata      out   32     clk_reg    read data, valid while reg_ack is high
scan_en        in    1      clk_core   scan shift enable
scan_mode      in    1      \-         scan mode, static
scan_in        in    8      clk_core   scan chain inputs
scan_out       out   8      clk_core   scan chain outputs, defined only in scan
                                       mode
============== ===== ====== ========== =========================================

1.2 Port timing
---------------

Budgets are counted from the mean arrival of the port's clock at the block's
port registers. The block times each divided-clock port against its own
generated clock. The block is sold in two speed grades, which differ only
in the clock (specification, Section 16): grade 1125 with clk_core at
888.9 ps, and grade 1250 with clk_core at 800.0 ps. The budgets below are
the chip's share of each cycle, in time, and stay the same at both grades
except those of the scan ports in the functional mode, which are 30% of the
core period.

============================== ========== ============= =============
Ports                          Clock      Grade 1125    Grade 1250
============================== ========== ============= =============
smp_data, smp_ant, smp_frame   clk_div4   input 1600 ps input 1600 ps
div_sync                       clk_core   input 400 ps  input 400 ps
cmb_i, cmb_q, cmb_tag,         clk_div2   output 890 ps output 890 ps
cmb_valid
reg_*                          clk_reg    4.0 ns        4.0 ns
smp_phase, cmb_phase           clk_core   output        output
                                          266.7 ps      266.7 ps
scan_* in the functional mode  clk_core   266.7 ps      240.0 ps
scan_* in scan mode            clk_core   30% of 10 ns  30% of 10 ns
============================== ========== ============= =============

The table below gives the cycles of the two grades and what is left for the
block after each budget.

=============================== ============= =============
Figure                          Grade 1125    Grade 1250
=============================== ============= =============
clk_core period                 888.9 ps      800.0 ps
clk_div2 period                 1777.8 ps     1600.0 ps
clk_div4 period                 3555.6 ps     3200.0 ps
Sample rate                     70.3125 MS/s  78.125 MS/s
Block's share of a cmb_* cycle  887.8 ps      710.0 ps
Block's share of a phase output 622.2 ps      533.3 ps
Latency, pin to pin             44 cycles,    44 cycles,
                                39.1 ns       35.2 ns
=============================== ============= =============

1.3 North interface
-------------------

The down-converter bank sends one beat per clk_div4 cycle, four beats per
frame, one antenna per beat in the order 0, 1, 2, 3. smp_frame is high on the
beat that carries antenna 0 and low on the other three, and smp_ant carries
the antenna number. smp_data carries one complex sample, two's complement with
15 fractional bits, full scale ±1.

Beats are taken only while the block is aligned (Section 1.6), is out of reset
in both clk_core and clk_div4, and has seen a frame strobe since it became
aligned. The first strobe after alignment makes its beat antenna 0 of the
first frame. The block becomes aligned at the first clk_div4 edge after the
core edge that samples the aligning div_sync pulse, and the beat captured
there is the first that can be taken. A beat captured at the sampling edge
itself, which is a clk_div4 edge when that pulse is in phase, is not taken,
even with the strobe. The rules for a misplaced or missing strobe and a
disagreeing smp_ant are in Section 1.7.

1.4 South interface
-------------------

The block sends four partial sums per frame of 16 core cycles, one per
aircraft, in fixed clk_div2 slots. A frame has eight clk_div2 cycles. Aircraft
a is launched at the clk_div2 edge 6 + 2a core cycles after the start of a
frame (the clk_div4 edge that captures antenna 0). In the four other cycles
cmb_valid is low and cmb_i, cmb_q and cmb_tag keep their last values.
cmb_tag carries the aircraft number in every slot that holds a sum, whether
the sum is valid or not. In a slot whose sum is not valid, cmb_i and cmb_q
carry no defined value, and the combiner must ignore them. An out-of-phase
div_sync stretches the divided clocks (Section 1.6) and moves the slots, so
for the three frames after it the slot rules above hold for valid sums
only. A cycle in which cmb_valid is low can then carry another aircraft's
tag, and the port can take a dropped sum in a cycle that holds no sum.

The sum of aircraft a captured in frame F (antenna 0 captured at core edge
16F) leaves at core edge 16F + 38 + 2a. Counted from the capture of antenna 0
to the launch of aircraft 3 at zero memory delay, through the centre tap at
zero fractional delay, the latency is 44 core cycles plus 16 for every sample
of integer delay (Section 3 of the specification).

cmb_valid is high only for a sum that meets every rule of the specification,
Section 6. It is low during and after rst_n, and during a clk_div2 reset it
is forced low without waiting for a clk_div2 edge.

A clk_core soft reset starts at a clk_div2 edge (specification, Section
14.2), and a sum that the port takes at that edge leaves with cmb_valid low.
The slots after that edge hold no sum until sums reach the port again, 6 to
14 core cycles after the reset ends, or later if a divider hold falls in
between. In those slots cmb_valid is low and cmb_tag, cmb_i and cmb_q keep
their last values.

1.5 Register port
-----------------

The register port uses a four-phase handshake on clk_reg. The controller
raises reg_req with reg_we, reg_addr and reg_wdata stable, and holds them
until it sees reg_ack. The block raises reg_ack when the access has taken
effect, with reg_rdata valid for a read, and holds it until reg_req falls.
reg_ack then falls in a later cycle. reg_rdata is zero whenever reg_ack is
low, and also while it is high for a write. The controller can raise
reg_req again one cycle after it sees reg_ack low.

An access to an address in the clk_core or clk_div4 space crosses into that
domain through a toggle handshake. The table gives the access time in
clk_reg cycles, from the edge at which the block first samples reg_req high
to the edge at which it raises reg_ack.

============== ============== ============== ================================
Space          Grade 1125     Grade 1250     Condition
============== ============== ============== ================================
clk_reg        0              0              every access, and every access
                                             to an unmapped address outside
                                             0x800 to 0x8FF
clk_core       3 to 4         3 to 4         every access, one cycle more if
                                             a divider hold falls in it
clk_div4       4 to 6         4 to 6         no steering update met
clk_div4       at most 17     at most 15     a steering update due or
                                             running (STEER_STATUS excepted)
============== ============== ============== ================================

An unmapped address from 0x800 to 0x8FF takes the times of the clk_div4
space.

Each two-flop synchronizer shows a toggle at the second or third edge of its
clock after the toggle is launched, and reg_ack rises at the next clk_reg
edge. An access to the clk_core space launches its acknowledge toggle at the
sixth to ninth core edge after the sampling edge, within 8.0 ns at grade
1125, and reg_ack rises at the third or fourth clk_reg edge. One to the
clk_div4 space launches it at the sixth to eighth clk_div4 edge, after
17.8 ns and within 28.4 ns at grade 1125, and reg_ack rises at the fourth
to sixth clk_reg edge. A steering access other than STEER_STATUS that meets
an update waits up to 29 clk_div4 cycles more (specification, Section 7.3),
103.1 ns at grade 1125 and 92.8 ns at grade 1250.

An access to a domain that is in reset waits until the reset ends and then
completes, so the port never hangs, and that wait adds to the table. While
clk_reg itself is in reset, reg_ack stays low and requests wait. A request
that is up when the clk_reg reset ends is served as a new access, even if
its reg_ack was seen before rst_n. The controller therefore lowers reg_req
during rst_n. Accesses are taken one at a time in the order they are made.

A write to an unmapped address is acknowledged and has no effect. A read of
an unmapped address returns zero. Reserved bits read as zero.

1.6 Divider sync
----------------

div_sync is a pulse of one core cycle that the chip sends to every slice. It is
in phase when it is high at the clk_core edge at which clk_div4 rises. An
in-phase pulse changes nothing. A pulse sampled at one of the first three
core edges after rst_n rises may be ignored, and one sampled at a later edge
is taken. The first pulse taken after rst_n aligns the dividers and sets
CLOCK_STATUS.aligned. A later pulse that is out of phase stretches the
divided clocks, never shortens them, sets CLOCK_STATUS.sync_error, and
restarts the good-frame count (specification, Sections 4.2 and 6.3). Until the block
is aligned no beat is taken and cmb_valid is low.

smp_phase is high in the core cycle that ends with a rising edge of
clk_div4, and cmb_phase in the core cycle that ends with a rising edge of
clk_div2. Both are registered on clk_core.

div_sync also loads the frame number. While FRAME_CONTROL.arm is set, the
next pulse, in phase or not, makes the clk_core edge at which it is sampled
the boundary of frame FRAME_LOAD (specification, Section 4.5). The chip must
send that pulse at the edge that starts slot 0, the clk_div4 edge that
captures antenna 0, and the start-up and rejoin procedures assume a pulse at
every frame whose number is a multiple of a fixed period (specification,
Section 6.5).

1.7 North errors
----------------

The block expects the strobe on every fourth beat. Each error below sets its
sticky flag in CAPTURE_STATUS and restarts the good-frame count, so that no
sum that depends on a wrong sample is sent as valid.

======================= ===================================================
Case                    Outcome
======================= ===================================================
strobe on a beat other  that beat becomes antenna 0 of a new frame; the
than antenna 0          schedule jumps with it; strobe_misplaced is set
no strobe on the        the beat is stored as antenna 0; strobe_missing is
antenna 0 beat          set
smp_ant differs from    the sample is stored by position; antenna_mismatch
the beat position       is set
======================= ===================================================

After a misplaced strobe the south port follows the slots of the new frame,
with one exception. A strobe on beat 2 or 3 is captured at the clk_div2 edge
that launches aircraft 1 or 3 of the cut frame, and that sum still leaves,
with its own tag and valid, because the block reads the strobe only after
this edge. The NCO phases, activations and steering updates follow the frame
number, so a misplaced strobe does not move them (specification, Sections
4.5 and 6.4).

2. Registers
============

2.1 Address map
---------------

The address is a 12-bit word address. Each register is 32 bits. The address
space is split by the clock domain that holds the register.

=============== ============= ===========================================
Addresses       Domain        Contents
=============== ============= ===========================================
0x000 - 0x0FF   clk_reg       identification and scratch
0x100 - 0x1FF   clk_core      control, status, coefficient file
0x200 - 0x2FF   clk_core      derotator sine and cosine table
0x800 - 0x8FF   clk_div4      steering control, waypoint queue
0x900 - 0x9FF   clk_div4      steering sine table
0xC00 - 0xFFF   clk_div4      weight tables, 256 words per antenna
=============== ============= ===========================================

2.2 Register list
-----------------

Access types are RW (read and write), RO (read only), WO (write only, reads
zero) and W1C (write 1 to clear). The reset column gives the value after
rst_n. Section 2.4 lists the registers that keep their value across a soft
reset.

======= ================== ==== ============ ==============================================
Address Name               Type Reset        Fields
======= ================== ==== ============ ==============================================
0x000   ID                 RO   0x4B444246   identification, "KDBF"
0x001   SCRATCH            RW   0            32-bit scratch register
0x100   CORE_CONTROL       RW   0            write: 1:0 aircraft a, 4 enable; makes
                                             {enable, ACTIVATE_FRAME, ACTIVATE_PHASE} the
                                             pending activation of aircraft a, replacing a
                                             pending one (specification, Section 6.1);
                                             read: 3:0 activation pending, aircraft 0 to 3
0x101   SOFT_RESET         RW   0            0 clk_core, 1 clk_div2, 2 clk_div4; write 1
                                             starts a reset, bits 1 and 2 read 1
                                             while it runs, bit 0 reads 0
0x102   CLOCK_STATUS       RO,  0            0 aligned (RO), 1 sync_error (W1C),
                           W1C               2 frame_valid (RO), 3 frame_slip (RO),
                                             4 frame_slip_seen (W1C)
0x103   CAPTURE_STATUS     RO,  0            0 strobe_misplaced, 1 strobe_missing,
                           W1C               2 antenna_mismatch (W1C);
                                             22:16 good-frame count (RO, saturates at
                                             63 + TAPS)
0x104   VALID_STATUS       RO   0            3:0 aircraft effectively enabled, 7:4 aircraft
                                             with fresh coefficients (specification,
                                             Section 6)
0x105   FRAME_CONTROL      RW   0            0 arm: the next div_sync pulse loads
                                             FRAME_LOAD; reads 1 until the load
0x106   FRAME_LOAD         RW   0            32-bit number of the frame that starts at the
                                             armed pulse
0x107   FRAME_NUMBER       RO   0            32-bit frame number; counts from 0 after
                                             rst_n until the first load
0x108   ACTIVATE_FRAME     RW   0            32-bit activation frame T, staged for the next
                                             CORE_CONTROL write
0x109   ACTIVATE_PHASE     RW   0            32-bit start phase S, staged for the next
                                             CORE_CONTROL write
0x10A   NCO_CAPTURE_FRAME  RW   0            32-bit capture frame; a write makes a capture
                                             pending
0x10B   NCO_CAPTURED_FRAME RO   0            32-bit number of the frame last captured
0x10C   TIMED_STATUS       RO,  0            3:0 activation_late of aircraft 0 to 3,
                           W1C               4 capture_late (W1C); 8 capture_pending (RO)
0x110   NCO_FREQ0..3       RW   0            32-bit NCO frequency word of aircraft 0 to 3
- 0x113
0x114   NCO_CAPTURED0..3   RO   0            32-bit captured NCO phase of aircraft 0 to 3
- 0x117
0x118   NCO_PHASE0..3      RO   0            32-bit NCO phase register of aircraft 0 to 3
- 0x11B                                      (specification, Section 6.2)
0x120   PAIR_WEIGHT(p)     RW   undefined    31:16 weight I, 15:0 weight Q of pair p,
+ 2p                                         at 0x120 + 2p, p = 4m + a
0x121   PAIR_DELAY(p)      RW   undefined    21:16 memory delay d, 15:0 fractional
+ 2p                                         delay nu of pair p
0x200   DEROT_TABLE(i)     RW   undefined    31:16 cosine, 15:0 sine of entry i
+ i
0x800   STEER_CONTROL      RW   0            0 enable: an update at every frame whose low
                                             u bits are zero
0x801   UPDATE_PERIOD      RW   3            4:0 exponent u, period 2^u frames; values
                                             below 3 are taken as 3 and above 20 as 20,
                                             and read back as written
0x802   STEER_STATUS       RO,  0            0 delay_clamped, 1 queue_overflow,
                           W1C               5:2 waypoint_late of aircraft 0 to 3 (W1C);
                                             8 update due or running (RO)
0x803   DELAY_BIAS         RW   0            23:0 common delay bias, signed, 16
                                             fractional bits (samples)
0x804   POSITION0..3       RW   0            15:0 position coefficient of antenna m,
- 0x807                                      signed, 12 fractional bits (samples)
0x808   PANEL_OFFSET0..3   RW   0            23:0 panel offset of antenna m, signed, 16
- 0x80B                                      fractional bits (samples)
0x810   WAYPOINT_DOPPLER   RW   0            32-bit target Doppler (NCO frequency word)
                                             of the next waypoint
0x811   WAYPOINT_PUSH      WO   \-           15:0 target direction, 19:16 slew exponent
                                             k, 25:24 aircraft; pushes the waypoint with
                                             WAYPOINT_DOPPLER and WAYPOINT_FRAME
0x812   QUEUE_LEVEL        RO   0            4:0, 12:8, 20:16, 28:24 waypoints in the
                                             queue of aircraft 0 to 3 (0 to 16)
0x813   WAYPOINT_FRAME     RW   0            32-bit frame W from which the next waypoint
                                             may be taken
0x814   DIRECTION0..3      RO   0            15:0 current direction of aircraft a
- 0x817
0x818   DOPPLER0..3        RO   0            32-bit current Doppler of aircraft a
- 0x81B
0x900   STEER_TABLE(i)     RW   undefined    31:16 sine, 15:0 slope of direction bin i
+ i
0xC00   WEIGHT_TABLE(m, i) RW   undefined    31:16 weight I, 15:0 weight Q for antenna m
+ 256m                                       and direction bin i
+ i
======= ================== ==== ============ ==============================================

2.3 Coefficient writes
----------------------

A pair word holds the memory delay, the fractional delay and the complex
weight of one aircraft-antenna pair. It is written as one word, so the lane
never sees half of a change. A write to PAIR_WEIGHT(p) goes to a staging
register, and a write to PAIR_DELAY(p) writes the staged weight and the new
delay into pair p together. A read of either address returns the pair word
as it is in the file. The steering engine writes whole pair words and NCO
frequency words on its own (specification, Section 7).

2.4 Registers across soft resets
--------------------------------

A soft reset clears only the registers and state named for it in the
specification, Sections 5.2 and 5.3. The table gives the registers that keep
their value across a soft reset of each domain. Every other register of the
domain returns to its reset value.

=================== =========================================================
Soft reset          Registers that keep their value
=================== =========================================================
clk_core            SCRATCH, FRAME_CONTROL, FRAME_LOAD, FRAME_NUMBER (it
                    keeps counting), CLOCK_STATUS bits 0, 2 and 4,
                    ACTIVATE_FRAME, ACTIVATE_PHASE, NCO_CAPTURE_FRAME,
                    NCO_CAPTURED_FRAME, NCO_CAPTURED0..3, NCO_FREQ0..3,
                    PAIR_WEIGHT, PAIR_DELAY, DEROT_TABLE, and every clk_div4
                    register
clk_div2            every register
clk_div4            STEER_CONTROL, UPDATE_PERIOD, DELAY_BIAS, POSITION0..3,
                    PANEL_OFFSET0..3, WAYPOINT_DOPPLER, WAYPOINT_FRAME,
                    STEER_TABLE, WEIGHT_TABLE, and every clk_core register
                    except CORE_CONTROL bits 3:0, VALID_STATUS bits 3:0 and
                    the good-frame count in CAPTURE_STATUS
=================== =========================================================

3. Requests that meet
=====================

The table gives the outcome wherever two requests can meet on one address or
resource. Frame edges are counted in core cycles from the clk_div4 edge that
captures antenna 0 of frame F (16F + n), or from the boundary of frame
number N (16N + n), which is the same edge while the number runs in step
(specification, Section 4.5).

=============================== ================================================
Requests                        Outcome
=============================== ================================================
steering write and lane read    The lane reads pair (a, m) of frame F whole at
of one pair                     core edge 16F + 4m + a + 7. A write at an
                                earlier edge is used by frame F, one at that
                                edge or later by frame F + 1. No read ever
                                mixes two words.
register write and steering     Both land whole. Steering writes land only at
write of one pair               core edges where clk_div4 rises, register
                                writes never do, so the later one stays.
register write and derotator    The derotator reads the table of aircraft a in
read of DEROT_TABLE             a fixed slot; a register access uses a slot the
                                derotator does not. A derotator read after the
                                write sees the new entry.
register access and steering    A steering access other than STEER_STATUS is
update                          not taken from the due edge 16N + 4 to update
                                edge 27 (core edge 16N + 120) and then
                                completes. The update starts at its edge
                                whatever the traffic. An access taken in the
                                cycle that ends at the due edge is used by the
                                update (specification, Section 7.3).
steering access at an update    Same rule: the access waits, the update is
start                           never delayed.
push during an update           The push waits until update edge 27. Its
                                waypoint can be taken from the next update on.
waypoint stamped for the        A push taken in the cycle that ends at the due
frame of the update that is     edge 16N + 4, or earlier, is in the queue for
starting                        the update of frame N. A later one waits, is
                                taken at the earliest by the update of frame
                                N + 2^u and sets waypoint_late, because
                                N + 2^u - N is at least 2^u.
NCO frequency write and         Aircraft a's phase advances after frame N by
derotator                       the word in the file just before core edge
                                16N + 32 + 2a.
activation written for the      An activation for frame T that loads at edge
frame that is starting          16T + a + 6 or earlier fires on time at
                                16T + a + 7. One that loads later fires at
                                16(T + 1) + a + 7 with the start phase meant
                                for T, and sets activation_late.
write to a pending activation   The new write replaces the pending activation
before it fires                 whole (enable, frame and phase). A write that
                                loads at the firing edge 16N + a + 7 itself
                                lets the old one fire and stays pending.
activation and soft reset       A clk_core or clk_div4 soft reset cancels
                                pending activations and disables every
                                aircraft. A CORE_CONTROL write waits until
                                both resets have ended.
capture written for the frame   A capture for frame Tc that loads at edge
that is starting                16Tc + 23 or earlier copies P_a(Tc) at
                                16Tc + 24. One that loads later copies the
                                next frame's phases at 16(Tc + 1) + 24, writes
                                Tc + 1 to NCO_CAPTURED_FRAME and sets
                                capture_late. A write to a pending capture
                                replaces it.
arm during a div_sync pulse     FRAME_CONTROL and FRAME_LOAD writes that load
                                at the pulse's sampling edge E or earlier take
                                part in its load. A later write waits for the
                                next pulse. A write of arm = 0 that loads by E
                                cancels the load.
arm and a soft reset            No soft reset changes the arm bit, FRAME_LOAD
                                or the number, and a pulse during a soft reset
                                loads. An arm write during a clk_core soft
                                reset waits until the reset ends and then
                                takes effect once.
push to a full queue            The waypoint is dropped and
                                STEER_STATUS.queue_overflow is set.
update with an empty queue      The aircraft keeps its direction and Doppler,
                                and its coefficients are written again.
access to a domain in reset     The access waits until the reset ends, then
                                completes and takes effect once. A read of
                                SOFT_RESET therefore never sees bit 0 set.
rst_n during a soft reset       The soft reset ends with the hard reset.
SOFT_RESET write during a soft  The write waits until no domain that it names
reset                           is in reset, and then starts a reset of each
                                of them.
two register requests           Impossible: one access is open at a time.
=============================== ================================================
