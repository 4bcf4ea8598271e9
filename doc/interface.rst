=====================================
Sunstone-OPP slice interface
=====================================

1. Ports
========

The slice ``opp_slice`` has the ports below. Every port is a scalar or a packed
vector, and every data port is timed on the clock named in its row. Figures in
cycles hold at the rated clocks (``clk`` 909 ps, ``ring_clk`` 10 ns).

.. table:: Ports of opp_slice

   ================== ===== ======= ========== ======== =================================================
   Port               Dir   Width   Clock      Edge     Function
   ================== ===== ======= ========== ======== =================================================
   clk                in    1       --         south    core clock, 909 ps
   rst_n              in    1       async      west     core-side reset, active low
   ring_clk           in    1       --         west     register ring clock, 10 ns
   ring_rst_n         in    1       async      west     ring reset, active low
   cand_valid         in    1       clk        west     candidate transfer valid
   cand_ready         out   1       clk        west     candidate transfer accepted
   cand_data          in    136     clk        west     candidate transfer (section 2)
   seq_valid          out   1       clk        east     sequence valid
   seq_ready          in    1       clk        east     sequence accepted
   seq_data           out   48      clk        east     sequence (section 3)
   ring_in_valid      in    1       ring_clk   west     ring frame valid
   ring_in_data       in    33      ring_clk   west     ring frame (section 4)
   ring_out_valid     out   1       ring_clk   east     ring frame valid
   ring_out_data      out   33      ring_clk   east     ring frame
   pwr_req            in    1       async      west     power-down request, level
   pwr_ack            out   1       clk        west     parser is off and isolated
   bus_in             in    544     clk        north    inter-slice bus, upstream
   bus_out            out   544     clk        south    inter-slice bus, downstream
   scan_en            in    1       --         south    scan shift enable
   scan_in            in    8       --         south    scan chain inputs
   scan_out           out   8       --         south    scan chain outputs
   ================== ===== ======= ========== ======== =================================================

Both links use the usual valid/ready rule: a transfer takes place on a rising
edge of ``clk`` at which valid and ready are both high. Valid must not wait for
ready, and data must be held while valid is high and ready is low. Ready may
rise and fall at any time.

``bus_out`` equals ``bus_in`` delayed by exactly two ``clk`` cycles, in every
power state of the parser and whatever ``rst_n`` does. The bus has no reset and
no handshake.

Scan ports are functional only with ``scan_en`` high. Chain 0 holds the
always-on registers on ``clk``, chain 1 the always-on registers on ``ring_clk``,
and chains 2 to 7 the parser registers. Outputs of chains 2 to 7 pass the
isolation clamps, which ``scan_en`` holds open, because the isolation
register itself is on chain 0 and takes chain data during shift. Shift
therefore needs the parser powered, and with ``scan_en`` low the outputs of
chains 2 to 7 read 0 while the parser is isolated.

2. Candidate transfer
=====================

One transfer carries one input position: its literal byte and up to four match
candidates. Positions are consecutive, and the first transfer after reset or
after a transfer marked last starts a new block. A block holds at most 262,143
positions.

.. table:: Fields of cand_data

   ============ =========== ====================================================
   Bits         Field       Meaning
   ============ =========== ====================================================
   20:0         offset0     lane 0 match offset in bytes, 1 to 2,097,151
   28:21        length0     lane 0 match length in bytes, 0 when the lane is empty
   57:29        lane 1      as lane 0 (offset 49:29, length 57:50)
   86:58        lane 2      as lane 0 (offset 78:58, length 86:79)
   115:87       lane 3      as lane 0 (offset 107:87, length 115:108)
   123:116      literal     the byte at this position
   124          last        this position is the last of its block
   135:125      reserved    ignored
   ============ =========== ====================================================

A lane is offered when its length is not zero. Lanes may be offered in any
combination, and two lanes may carry the same candidate. A lane with length 1
or 2, or with offset 0, is malformed: it is dropped and sets the sticky status
bit ``malformed``. The parser takes the following steps for each offered lane,
in lane order:

#. The target is the position plus the length. A target past the current
   segment end (Sunstone-OPP parser specification, section 2.6) is clamped to it, and the lane
   is dropped without error when the clamped length is below 3. Every lane of a
   transfer marked last is therefore dropped.
#. The match finder must not offer a match that passes the end of its block.
   Arrivals that such a match leaves beyond the block end are discarded when
   the block closes, so the parse stays valid, but the match is lost.

Each offered lane takes one ``clk`` cycle of the parser, dropped or not, and a
transfer with no offered lane takes one cycle. This is the slot count of the
throughput figure.

3. Sequence
===========

Each sequence is one literal run followed by one match. The last sequence of a
block may be literal-only (match length 0 and offset 0); it then holds the
literals that trail the last match.

.. table:: Fields of seq_data

   ============ =========== ====================================================
   Bits         Field       Meaning
   ============ =========== ====================================================
   17:0         litlen      literals before the match, 0 to 262,143
   25:18        mlen        match length, 3 to 255, or 0 for literal-only
   46:26        offset      match offset in bytes, or 0 for literal-only
   47           last        final sequence of its block
   ============ =========== ====================================================

Sequences leave in stream order. The literal bytes themselves are not
repeated on the link; the consumer takes them from its own copy of the input.
A sequence's literal run may begin in an earlier segment of the same block.

4. Register ring
================

4.1 Frames
----------

The ring is a daisy chain of slices on ``ring_clk``. A frame enters on
``ring_in_valid`` and ``ring_in_data`` and leaves on ``ring_out_valid`` and
``ring_out_data`` exactly two ``ring_clk`` cycles later, one frame a cycle,
with no backpressure.

.. table:: Fields of a ring frame

   ============ =========== ====================================================
   Bits         Field       Meaning
   ============ =========== ====================================================
   15:0         data        write data, or read data on the way back
   25:16        address     register address (section 4.2)
   27:26        status      0 pending, 1 done, 2 refused, 3 not used
   28           write       1 write, 0 read
   32:29        hop         slices still to pass before the addressed one
   ============ =========== ====================================================

A slice acts on a frame whose status is pending and whose hop is 0. It
forwards every other pending frame with hop decreased by 1, and frames of
other status unchanged. An invalid frame leaves invalid. Acting on a frame
changes only its status and, for a read, its data.

A read completes at once with status done and the register value in data.
A write to a parser register (every writable address) needs the command
channel to the parser. When the channel is free, the slice takes the write
into its command register, sets status done, and the write is carried out by
the parser. When the channel still holds an earlier command, the frame leaves
with status refused and nothing is written, and the ring master sends it
again. The ring master may send the next write to a slice once the previous
one came back done; the order of writes to one slice is then the order in
which they came back done.

While the parser is off or in reset, the slice still takes one write and
holds it. It is carried out after the parser has powered up, and status bit
``cmd_pending`` stays high until then. ``cmd_pending`` falls within 5
``ring_clk`` cycles after the parser has carried out the write.

4.2 Register map
----------------

Addresses are 10 bits. Prices are in units of 1/256 bit. Writes to STATUS and
to addresses not in the table are taken and ignored, whatever the command
channel holds, and reads of addresses not in the table return 0. Reads of
write-only registers return 0. Data bits outside a register's Bits column are
ignored on write and read 0.

.. table:: Ring registers

   =============== ====== ====== ================================================================
   Address         Access Bits   Register
   =============== ====== ====== ================================================================
   0x000 to 0x0FF  W      15:0   ``LITP0[byte]``, literal price of each byte value, buffer 0
   0x100 to 0x1FF  W      15:0   ``LITP1[byte]``, literal price, buffer 1
   0x200 to 0x223  W      11:0   ``LLT0[code]``, literal length code price, codes 0 to 35, buffer 0
   0x224 to 0x24F  W      11:0   ``MLT0[code]``, match length code price, codes 0 to 43, buffer 0
   0x250 to 0x265  W      11:0   ``OFT0[code]``, offset code price, codes 0 to 21, buffer 0
   0x280 to 0x2E5  W      11:0   ``LLT1``, ``MLT1``, ``OFT1``, as above plus 0x80, buffer 1
   0x300           W      0      ``SELECT``, make the buffer in bit 0 the active one
   0x301           R      5:0    ``STATUS`` (table below)
   0x302           W      1:0    ``CLEAR``, bit 0 clears ``malformed`` and bit 1 clears ``write_active``
   =============== ====== ====== ================================================================

.. table:: Bits of STATUS

   ===== ================ ====================================================================
   Bit   Name             Meaning
   ===== ================ ====================================================================
   0     prices_loaded    a SELECT has been carried out since the last parser reset
   1     active           the active price buffer
   2     cmd_pending      a write is held in the command register and not yet carried out
   3     core_off         the parser is isolated: from power-down step 3 until ``pwr_ack`` falls
   4     malformed        sticky, a malformed lane was dropped
   5     write_active     sticky, a price write to the active buffer was discarded
   ===== ================ ====================================================================

Bits 0, 1, 4 and 5 are sent by the parser and read 0 while ``core_off`` is 1.
A change of these bits reaches STATUS within 20 ``ring_clk`` cycles at the
rated clocks.

4.3 Price buffers
-----------------

Each buffer holds a literal price table and three code price tables. The
parser prices every position of a block with the buffer that was active when
the block's first position was priced. A price write addresses its buffer
explicitly. A write to the active buffer is discarded and sets
``write_active``, so a block in progress is never priced with a mixture of
tables.

A SELECT is carried out at once when no block is open in the parser, and
otherwise when the parser closes the open block, after its last position has
been priced. The SELECT reaches the parser through a synchronizer after its
frame has been taken. If the open block's last transfer is taken less than
5 ``clk`` cycles after the SELECT came back done, the SELECT may instead be
carried out when the next block closes. The command channel stays busy until
then, so a SELECT that came back done may still be pending (``cmd_pending``).
Selecting the buffer that is already active is carried out like any other
SELECT and changes nothing but ``prices_loaded``.

After a parser reset, buffer 0 is active, ``prices_loaded`` is 0, and all
code prices of both buffers are 0. The literal price memories are not
cleared. ``cand_ready`` stays low until ``prices_loaded`` is 1, so software
loads buffer 1 and selects it before the first block. A write held, waiting or
in progress when ``rst_n`` acts is carried out after the power-up that
follows, so after a parser reset software reads STATUS, loads the inactive
buffer in full and selects it.

5. Power handshake
==================

``pwr_req`` is a level. High asks the slice to switch the parser off, and low
asks it to switch the parser on. ``pwr_ack`` high means the parser is isolated,
its clock is stopped and it is held in reset, so the rail may be switched off.
The chip's power controller switches the rail on before it lowers ``pwr_req``.

After ``rst_n`` the parser is off and ``pwr_ack`` is high. With ``pwr_req``
low the sequencer then powers the parser up.

.. table:: Power-down and power-up, in order

   ===== ========================================================================================
   Step  Power-down (``pwr_req`` high while on)
   ===== ========================================================================================
   1     If a block is open (a transfer accepted and its last transfer not yet), ``cand_ready``
         stays as it is until the last transfer is accepted. Otherwise ``cand_ready`` falls once
         the request has passed its synchronizer, within 5 ``clk`` cycles after the rise.
   2     The slice waits until the parser holds no position, the backtrace and the sequence
         stack are empty, the sequence port register is empty, and both ring channels are idle.
   3     Isolation is asserted, the parser clock stops, the parser reset is asserted, and
         ``pwr_ack`` rises, each one ``clk`` cycle after the previous.
   ===== ========================================================================================

.. table:: Power-up (``pwr_req`` low while off)

   ===== ========================================================================================
   Step  Action
   ===== ========================================================================================
   1     The parser clock starts with the parser reset asserted.
   2     After 16 ``clk`` cycles the parser reset is released.
   3     One cycle later isolation is released, and one cycle after that ``pwr_ack`` falls.
   ===== ========================================================================================

A fall of ``pwr_req`` during power-down step 1 or 2 returns the slice to normal
operation. A fall during step 3 is acted on once ``pwr_ack`` has risen. A rise
of ``pwr_req`` during power-up is acted on once power-up is complete.
``pwr_req`` passes a two-stage synchronizer, so it must stay at a level for at
least 3 ``clk`` cycles to be seen. ``cand_ready`` falls within 5 ``clk`` cycles
after ``pwr_req`` rises when no block is open.

While the parser is isolated, ``cand_ready`` and ``seq_valid`` are 0, ring
reads and writes work as in section 4, and the bus passes data.

6. Resets
=========

.. table:: Resets

   ============ ================ =================================================================
   Reset        Minimum length   Effect
   ============ ================ =================================================================
   rst_n        4 clk cycles     the sequencer goes to off (isolated, clock stopped, parser in
                                 reset, ``pwr_ack`` high), port registers empty, the parser's
                                 state is lost. A write held, waiting or in progress is carried
                                 out after the power-up that follows (section 4.3). The ring and
                                 the bus are not affected.
   ring_rst_n   4 ring_clk       the ring node, the frames inside it and the handshake state of
                cycles           both channels clear, the parser's end of both channels from the
                                 third ``clk`` edge after ``ring_rst_n`` falls, so the parser
                                 takes no command from ring state of before the reset. A held
                                 command is lost. A write that the parser has begun may or may
                                 not be carried out, and a SELECT waiting for a block close is
                                 dropped, so software reads STATUS to learn the active buffer.
                                 The ring's copy of the parser status bits is kept. The parser,
                                 the ports on ``clk`` and the bus are not affected.
   ============ ================ =================================================================

Each reset passes a two-stage synchronizer and acts as a synchronous reset of
its clock domain, from the third edge of its clock after it falls until the
third edge after it rises. No port accepts a transfer while the logic behind
it is in reset: ``cand_ready`` is 0 from the third ``clk`` edge after ``rst_n``
falls until power-up is complete and the prices are loaded again, and ring
frames that reach the node while it is in reset, or are inside it when the
reset acts, are dropped. A transfer accepted before the reset acts is lost
with the rest of the parser's state.

At chip power-on, ``ring_rst_n`` is asserted no later than ``rst_n`` is
released.

7. Where requests meet
======================

The outcome is fixed wherever two requests meet on one resource:

.. table:: Outcome of requests that meet

   =============================================== =================================================================
   Requests                                        Outcome
   =============================================== =================================================================
   two lanes of one transfer with equal targets    applied in lane order; equal costs keep the earlier arrival
   lanes of different positions, equal targets     applied in position order, then the literal step of target - 1
   new arrival and stored arrival of equal cost    the stored arrival ranks first; among new ones the lower source index
   price write and SELECT to one buffer            in the order the ring took them; a write to the active buffer is discarded
   SELECT while a block is open                    carried out when the block closes, or when the next block closes
                                                   if the open one's last transfer is taken less than 5 ``clk``
                                                   cycles after the SELECT came back done
   write while the command channel is busy         refused, nothing written
   pwr_req rise while a block is open              the block completes before ``cand_ready`` falls
   pwr_req rise with no block open                 ``cand_ready`` falls within 5 ``clk`` cycles
   rst_n while pwr_req is high                     the parser stays off
   =============================================== =================================================================

Within the parser, the arrival store, the near window and the forwarding
paths are not visible at the ports, except through throughput: any stall
they cause delays ``cand_ready`` and never changes a sequence.
