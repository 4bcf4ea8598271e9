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
                 from a bank decide the parse, in both buffers
   residue       four lanes whose targets share one residue mod 4
   mixed         four lanes to every position from 56 to 256, then one lane to a touched far
                 position at each position
   alloc         four lanes to new positions at each of 50 positions, then lanes into the rest
   literals      more than 600 positions without lanes across two segment ends, backpressure
   blocks        blocks of 1 to 520 positions back to back, matches past a block end, malformed
                 and duplicate lanes
   registers     price writes to the active buffer, SELECT while a block is open, CLEAR
   reset         each reset alone in mid-traffic with an access right after, both at their
                 minimum length from a random start, a parser reset with sequences held
   sweep         ``rst_n`` and ``ring_rst_n`` at every cycle of a command handshake
   power         power-down mid-block with ring writes in flight, power-down while idle
                 before prices are loaded, ``rst_n`` while off, transfers before prices load
   ============= ==================================================================================

2. Results
==========

The K = 3 figures come from ``signoff run signoff/opp_slice.toml --only
bench,mutants`` and ``--only coverage`` on the K = 3 RTL with the pipeline
of the specification, section 3.2, and the cases of this record. The K = 4
figures come from the same checks on the commit "Tests: near-tie blocks for
the sliced merge comparators".

.. table:: Results of the function checks

   ================================= ======================== ========================
   Check                             K = 3                    K = 4
   ================================= ======================== ========================
   bench                             16 of 16 items pass      16 of 16 items pass
   cycles per slot, workload         0.997                    0.997
   cycles per slot, lanes            1.008                    --
   cycles per slot, residue          0.996                    --
   cycles per slot, mixed            1.012 (listed open)      1.012 (listed open)
   cycles per slot, alloc            1.000                    --
   coverage, lines and branches      99.2% and 98.4%          3 of 3 items pass
   mutants, all modules              28 of 30 caught (bar 26) 28 of 30 caught (bar 26)
   mutants, control                  16 of 20 caught (bar 14) 16 of 20 caught (bar 14)
   ================================= ======================== ========================

The first K = 3 draw left three mutants of the data path alive. Each was
answered with cases written from the specification, and the table gives the
case that now catches it.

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
   ====================================================== ====================================================================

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
   second window fill picks the first fill's group        reads the same row twice into the same slot, and no output changes
   write-back planning term ``!s1_near`` (``wb_due``)     feeds only the stall taken when fewer than two groups have a free
                                                          row, which no run reaches
   intake end flag (``i_ending``) and the source step     only slow the ``mixed`` run, from 1.012 to 1.025 and 1.029 cycles
   enable (``step_ready``)                                per slot. The testbench bounds no throughput, because the target
                                                          of 1.000 is already missed on that run.
   ====================================================== ====================================================================
