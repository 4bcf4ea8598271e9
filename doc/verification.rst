=====================================
Sunstone-OPP verification
=====================================

1. Testbench
============

The testbench ``opp_slice_tb`` drives the slice at its ports only and
compares every sequence with the output of the reference model
(``model/opp_model.py``, K = 3), which ``tests/cases/gen_cases.py`` runs to
write the stimulus and the expected sequences of each run. The testbench
itself does not depend on K, because it sees no record or trace word. It
also checks that ``bus_out`` is ``bus_in`` two cycles later in every cycle,
that every ring frame leaves two ``ring_clk`` cycles later with the right
change, that ``cand_ready`` is low in reset, while isolated and before prices
are selected, and that the power handshake keeps its order.

.. table:: Runs of the testbench

   ============= ==================================================================================
   Run           Content
   ============= ==================================================================================
   workload      peak workload: four lanes at every position, lengths 3 to 255, bus toggling
   lanes         one and two lanes per position, dense lanes just past the near window, and
                 near lanes into slots that have just entered the window pending
   prices        price sets in which every LL, ML and OF code price, every arrival index,
                 near ties between merged records and the last arrival of lists read back
                 from a bank decide the parse, in both buffers. Phase 0 runs first on set H,
                 whose code table entries are 0 and whose literals cost 4,000, so that the
                 offset values alone decide. Its three blocks follow the repeat codes after a
                 literal run of 0 (rep0 priced as a new offset, rep0 - 1 as value 3, and
                 offsets 4 and 1 at a block start), and the run lists each wrong sequence
                 of the phase before it goes on
   residue       four lanes whose targets share one residue mod 4, run after a parser reset
                 as the second part of ``lanes`` (``+then=residue``)
   mixed         four lanes to every position from 56 to 256, then one lane to a touched far
                 position at each position
   adversarial   the start of ``mixed``, then one far read a position in the group of the fill
                 that a cycle model of the store ranks first in that cycle, run after a parser
                 reset as the second part of ``mixed`` (``+then=adversarial``)
   alloc         four lanes to new positions at each of 50 positions, then lanes into the rest
   readahead     reads of p + 7 around block ends with lists touched at E + 4 to E + 7, read
                 requests of p + 7 left unread by the S0 read or by two higher-ranked fills, the
                 list of a read of p + 7 offered again as p + 6, lanes in S0 into a list whose
                 read is being captured, rows freed twice and then taken by live lists, and far
                 reads in the group of a list due in the window, where every transfer must be
                 taken at once, run after a parser reset as the second part of ``alloc``
                 (``+then=readahead``)
   literals      more than 600 positions without lanes across two segment ends, backpressure
   blocks        blocks of 1 to 520 positions back to back, matches past a block end, malformed
                 and duplicate lanes
   registers     price writes to the active buffer, SELECT while a block is open, CLEAR
   reset         each reset alone in mid-traffic with an access right after, both at their
                 minimum length, a parser reset with sequences held, once from a random start
                 and once from all ones
   sweep         ``rst_n`` and ``ring_rst_n`` at every cycle of a command handshake
   power         power-down mid-block with ring writes in flight, power-down while idle
                 before prices are loaded, ``rst_n`` while off, transfers before prices load
   ============= ==================================================================================

2. Results
==========

The K = 3 figures come from ``signoff run signoff/opp_slice.toml --only
bench,mutants,coverage --out build/verif2/run`` on the K = 3 RTL with the
pipeline of the specification, section 3.2, and the cases of this record.
The K = 4 figures come from the same checks on the commit "Tests: near-tie
blocks for the sliced merge comparators".

.. table:: Results of the function checks

   ================================= ======================== ========================
   Check                             K = 3                    K = 4
   ================================= ======================== ========================
   bench                             16 of 16 items pass      16 of 16 items pass
   cycles per slot, workload         0.997                    0.997
   cycles per slot, mixed            1.013 (listed open)      1.012 (listed open)
   coverage, lines and branches      99.4% and 98.8%          3 of 3 items pass
   mutants, all modules              27 of 30 caught (bar 26) 28 of 30 caught (bar 26)
   mutants, control                  17 of 20 caught (bar 14) 16 of 20 caught (bar 14)
   ================================= ======================== ========================

The first K = 3 draws left mutants of the data path and of the register
interface alive. Each was answered with cases written from the
specification, and the table gives the case that now catches it.

.. table:: Mutants caught by added cases

   ====================================================== ====================================================================
   Mutant                                                 Case
   ====================================================== ====================================================================
   window fill that waits only for lanes in S2            ``lanes`` phase 5: a near lane with offset 1 ahead of one to three
   (``order_busy``)                                       far lanes, into a slot that has just entered the window pending
   one bit of the joined bank data of groups 2 and 3      ``prices`` phase 5: the last arrival of a list read back from a bank
   inverted (``u_stored_select``)                         holds rep1 = R with bit 4 clear, and a repeat of R from it decides
   bit 2 of a carry-save term stuck at 1 in the literal   ``prices`` phase 5: the literal steps into L + 1 are cheaper by 1
   compare of stored record 0 against step 2              to 4 than the match stored there, whose cost has bit 2 set
   reset value of the offset code price table             ``literals`` phases 2 and 4: buffers selected after a parser reset
   (``ofp``)                                              with literal prices alone, where a match of every offset code loses
                                                          by one or ties with its literals
   acknowledge term of the ring command channel           ``sweep``: bursts of SELECT frames, one a ring cycle, with the core
   (``channel_free``)                                     clock at 40 ns, and STATUS must show the last SELECT that came back
                                                          done
   S0 target term of the capture of a read of p + 7,      ``readahead`` phase 6: the lanes of x - 5 to x - 3 read far lists in
   stuck at 0 so that no such capture takes effect        the group of list x, and every transfer from x - 6 to x + 2 must be
   (``cap_take``)                                         taken in the cycle it is offered. The sequences do not change,
                                                          because x is then filled as a pending slot, but the store stalls
   ====================================================== ====================================================================

The ``sweep`` test passed only with the bench's first seed until run r13.
Its SELECT bursts leave either buffer active, and with seeds 2, 4 and 5
they left buffer 0 active, so the following load of set A into buffer 0
was discarded, as the specification requires for writes to the active
buffer. The gate-level runs of the sign-off found it. The test now
selects buffer 1 before that load, and passes with seeds 1, 2, 4 and 7 and
with random initial values.

Two weaknesses found with the repeat codes after a literal run of 0 are
open. The ``reset`` runs leave phase 1 before the sequences whose
expected values changed with that rule, so those sequences are never
compared. The specification restarts the repeat offsets at 1, 4 and 8 in
every block (section 2.1), while RFC 8878 carries them from block to block
within a frame, so the first matches of a block that is not the first of
its frame are priced with a history that the entropy coder does not use.
No run covers a frame of several blocks.

3. Surviving mutants
====================

Each surviving mutant is a weakness of the tests or a change that no test
can show. The survivors of the K = 3 run are listed here with the reason
found for each.

.. table:: Survivors

   ====================================================== ====================================================================
   Mutant                                                 Reason
   ====================================================== ====================================================================
   clock gate test enable inverted                        shows only in scan mode, and the core is held in reset while its
                                                          clock would be stopped
   isolation stuck on the scan output clamp               the RTL ties the parser's scan outputs low until the chains are
                                                          stitched
   LL code of a long run in the side slice of the         not caught by ``literals`` phases 2 to 4, which probe runs on both
   literal merge (``(n >> (b + 1)) == '0``)               sides of every power of two to 2^17 and at segment starts, in
                                                          prices that rise and fall with the code. The path through the
                                                          side slice is not known from the specification.
   reset value of the LL code price table (``llp``)       not caught by ``literals`` phases 2 and 4, in which every LL code
                                                          from 16 is priced after a parser reset in both buffers, losing by
                                                          one and, up to code 32 and for code 35, tying
   write-back planning terms ``!flush`` and ``!s1_near``  feed only the stall taken when fewer than two groups have a free
   (``wb_due``)                                           row, which no run reaches. A stall changes no sequence.
   ====================================================== ====================================================================

4. Checks of the layout and the netlist
=======================================

The project's own scripts cover what the sign-off command does not measure.
Each was seen to fail once on a bad input, and each fails when it cannot run.

.. table:: Own checks

   =============================== ============================================= ==============================================
   Script                          Bad input it failed on                        Result on the newest database
   =============================== ============================================= ==============================================
   ``scripts/floorplan_check.tcl`` one SI disconnected: chain 3 breaks after     run r13 clock tree with fill: pass, 8 chains
                                   1,284 flops
   ``scripts/cell_checks.tcl``     20,000 cells swapped to SLVT: 50.1%           run r13 clock tree: pass, SLVT 25.4%, starting
                                                                                 utilization 53.1%
   ``scripts/sram_clock_lead.tcl`` a database without a clock tree               run r13 clock tree: fail, spread 25.7 ps at FF;
                                                                                 SS 96.5 to 108.0 ps, spread 11.5 ps
   ``scripts/xcheck_sim.sh``       the D input of the ``pwr_ack`` flop cut       run r13 clock tree: pass
   ``scripts/powerdown_sim.sh``    the ``seq_valid`` or ``stat_req`` clamp       unrouted final stage: pass, 24,751 cycles,
                                   replaced by a buffer (``--leak``), a          4,595 of them off in three power-downs
                                   ``u_core`` flop on VDD
   ``scripts/scan_shift_sim.sh``   one chain 3 SI cut, one chain 1 SE open       run r13 clock tree: pass, all eight chains
   ``scripts/workload_vcd.sh``     a build limit of 10 s on the r13 netlist      run r13 placement: the trace build had not
                                                                                 finished after an hour, and was stopped
   ``scripts/throughput_check.sh`` a bench output without the ``alloc`` log and  bench of this revision: fail, ``adversarial``
                                   with ``nan`` as a figure                      1.171 above 1.000; ``mixed`` 1.000,
                                                                                 ``workload`` 0.997, ``lanes`` 0.997,
                                                                                 ``residue`` 0.996, ``alloc`` 1.000
   ``eco_route`` (``Makefile``)    a count of 3, a count of ``x`` and a missing  not run on a database of the flow yet; the
                                   count file                                    run r26 stand-in has no count
   ``scripts/own_checks.sh``       a failed check with no pending row, a         not run on a database of the flow yet
                                   listed check whose log ends before its
                                   figure, a missing log, a missing pending
                                   list
   ``scripts/power_ir.tcl``        one instance on the supply of the other       r13 placement with the grid of commit
                                   domain                                        2320c87: pass, VDD 1.59%, VDD_OPT 1.27%,
                                                                                 VSS 1.89%, at 1.25 times the power 1.98%,
                                                                                 1.59% and 2.36% against 3%
   ``scripts/view_check.tcl``      a LEF with ``cand_data[3]`` moved one track   copy of the r15 placement with a clock tree,
                                                                                 estimated parasitics: pins and bumps pass,
                                                                                 timing fails at 2,087 port slacks of every
                                                                                 corner (integration notes, section 6.2)
   =============================== ============================================= ==============================================

The four-state check found the parser leaving reset before the ring's reset
had acted, and the shift check found the scan output clamps toggled by the
isolation flop on chain 0. Both were fixed in the RTL (commit 419ecdc). The
power-down check cannot see a missing ``cand_ready`` clamp, because the
candidate port also gates on the parser being off; that weakness is open.

4.1 Power-down netlist simulation
---------------------------------

``scripts/powerdown_sim.sh NETLIST ODB`` runs the final netlist in Icarus
with the testbench ``opp_slice_powerdown``. The parser instances are taken
from the database as every instance whose power pin is on VDD_OPT. These are
the cells of ``u_core`` and the buffers that the flow placed in the two
fields. The script fails when a ``u_core`` cell is on another supply, when a
flop outside ``u_core`` is on VDD_OPT, or when a cell has no supply. From the
settling of the edge that asserts isolation until the rail is back, every
output pin of these instances is forced unknown. Every flop and memory
starts from a random state, and at each power-up the parser's own flops and
memories take a new random state, because the rail has lost it.

The ASAP7 Verilog models of the platform give every path delay and every
timing check a value of 0, and Icarus does not support their timing checks,
so the run has no cell delays. An SDF of the final database can be written
by OpenSTA (``write_sdf`` at the fast corner on placement estimates, with
593,644 IOPATH and 242,724 INTERCONNECT entries), but Icarus 13 cannot use
it. Its SDF reader rejects the first conditional path of a cell
(``COND (~A1 & A2 & C)`` of an OA211 cell) and then drops the whole file,
and with the INTERCONNECT entries kept, annotation had read 13,481 of
2,383,679 lines after 4 minutes. The simulation is therefore a zero-delay
run, and timing through isolation rests on the sign-off's ``iso`` mode.

The following checks hold throughout the run, in both rail states.

.. table:: Checks of the power-down simulation

   =================== ===========================================================================
   Item                Check
   =================== ===========================================================================
   unknowns            no block output and no always-on flop output unknown, 1 ps after every
                       change and at every falling edge of ``clk``, from the random start to the end
   bus                 ``bus_out`` is ``bus_in`` of exactly two ``clk`` cycles before, in every
                       cycle, with new random data each cycle and every bit toggling in the workload
   ring                every frame leaves two ``ring_clk`` cycles later with the specified change,
                       with frames for other slices between the commands
   sequences           every sequence equals the reference model's, in order
   off state           ``pwr_ack`` high, ``seq_valid`` and ``cand_ready`` low, and at the rise of
                       ``pwr_ack`` the parser side of a clamp unknown
   prices              ``cand_ready`` low from the reset or power-down until the SELECT is sent
   =================== ===========================================================================

The run passes through the following steps in order. Phases 1 to 3 are the
transfers of the testbench's ``power`` run, parsed with the literal prices
of set A and every code price at 0, which shows that the parser reset
cleared the code tables. Phase 4 is the ``workload`` run and phases 5 and 6
are the ``blocks`` run, parsed with all of set A.

.. table:: Steps of the power-down simulation

   ==== ==================================================================================
   Step Content
   ==== ==================================================================================
   1    both resets from a random state, power-up, STATUS 0
   2    phase 1 offered before any price is loaded, then ``pwr_req`` with no block open
        and no prices loaded
   3    off: ``rst_n`` alone for 4 cycles keeps the parser off for 200 cycles, a write is
        held and the next refused, ``ring_rst_n`` alone for 4 cycles drops the held write,
        and the next write (a literal price that decides phase 1) is held
   4    power-up: the held write is carried out, every other literal price is loaded, and
        phase 1 completes
   5    phase 2 with ``pwr_req`` in mid-block and price writes in flight, the block
        completes before ``pwr_ack`` rises, and a write is held while off
   6    power-up, phase 3 on the held price
   7    ``pwr_req`` with no block open and prices loaded, ``cand_ready`` falls within
        10 cycles, power-up
   8    set A loaded, phase 4 with the bus toggling, phases 5 and 6, ``malformed`` set,
        CLEAR
   ==== ==================================================================================

The run is shorter than the testbench's. The ``power`` transfers are parsed
without code prices to keep each price load near 1,100 cycles, the
``workload`` run gives no throughput figure, and the other runs of the
testbench are not simulated on the netlist.

The results below come from the unrouted final stage of the flow (its RTL
is a little older than this revision's). ``--leak NAME`` replaces the clamp
``u_aon/u_clamp_NAME`` by a buffer in a copy of the netlist, and the run
must then fail.

.. table:: Power-down simulation runs

   ======================================= ============================================================
   Command                                 Result
   ======================================= ============================================================
   ``powerdown_sim.sh NETLIST ODB``        PASS in 1,238 s: 24,751 cycles, 4,595 of them off,
                                           170 sequences, 1,443 ring frames, 19 STATUS reads,
                                           24,701 bus cycles, 71,842 unknown checks
   ``powerdown_sim.sh --leak seq_valid``   FAIL at cycle 499, 1 cycle after isolation:
                                           ``seq_valid unknown``
   ``powerdown_sim.sh --leak stat_req``    FAIL at cycle 499: ``always-on flop
                                           u_aon/stat_req_launch$_SDFF_PN0_/QN unknown``
   ``powerdown_sim.sh --leak cand_ready``  PASS, 24,751 cycles as above: the missing clamp is not seen,
                                           because the candidate port also gates on the parser being off
   ``powerdown_sim.sh NETLIST BAD_ODB``    FAIL in the instance list: ``u_core/u_intake/done\[0\]``
                                           ``$_SDFFE_PN0P_ of u_core is on VDD``
   ======================================= ============================================================

The database of the last row is a copy in which the VDD pin of one
``u_core`` flop was disconnected from VDD_OPT and connected to VDD
(``disconnect`` and ``connect`` on the pin, then ``write_db``). The log of
the pass shows the three power-downs:

.. code-block:: text

   449.046 ns, cycle 494: power-down requested, no block open, no prices loaded
   452.328 ns, cycle 498: isolation asserted, parser outputs forced unknown
   456.318 ns, cycle 502: pwr_ack high, no block open, no prices loaded
   732.654 ns, cycle 806: rst_n alone for 4 clk cycles
   1633.300 ns, cycle 1797: ring_rst_n alone for 4 ring_clk cycles
   2648.826 ns, cycle 2914: off for 2416 cycles
   2668.370 ns, cycle 2936: power-up complete
   4345.020 ns, cycle 4780: power-down requested in mid-block
   4669.988 ns, cycle 5138: phase 2 complete, 46 sequences so far
   4686.804 ns, cycle 5156: pwr_ack high, block open at the request
   6008.036 ns, cycle 6610: power-up complete
   7759.224 ns, cycle 8536: power-down requested, no block open, prices loaded
   7767.405 ns, cycle 8545: pwr_ack high, no block open, prices loaded
   8458.700 ns, cycle 9306: power-up complete
   15888.300 ns, cycle 17479: phase 4, transfers 901 to 1668
   21871.904 ns, cycle 24062: phase 6 complete, 170 sequences so far
   POWERDOWN PASS

A price write in flight that reaches the slice after isolation would be
held, and the testbench then drops it with a ring reset before step 5
holds its own write. No write arrived that late in this run.

Each run found 178,189 instances on VDD_OPT, tap and fill cells included,
of which 1,825 are buffers outside ``u_core``. It forced 77,276 output ports
and watched 1,606 always-on flop outputs. The case generator
(``tests/cases/powerdown_cases.py``) checks that the held literal price
decides the parse of phases 1 and 3 at the values 0 and 0xFFFF, so a lost
held write would show as a wrong sequence. The routed final netlist has not
been simulated.
