=====================================
Sunstone-OPP verification
=====================================

1. Testbench
============

The testbench ``opp_slice_tb`` drives the slice at its ports only and
compares every sequence with the output of the reference model
(``model/opp_model.py``), which ``tests/cases/gen_cases.py`` runs to write the
stimulus and the expected sequences of each run. It also checks that
``bus_out`` is ``bus_in`` two cycles later in every cycle, that every ring
frame leaves two ``ring_clk`` cycles later with the right change, that
``cand_ready`` is low in reset, while isolated and before prices are
selected, and that the power handshake keeps its order.

.. table:: Runs of the testbench

   ============= ==================================================================================
   Run           Content
   ============= ==================================================================================
   workload      peak workload: four lanes at every position, lengths 3 to 255, bus toggling
   lanes         one and two lanes per position, and dense lanes just past the near window
   prices        price sets in which every LL, ML and OF code price, every arrival index and
                 near ties between merged records decide the parse, in both buffers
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

The figures below come from ``signoff run signoff/opp_slice.toml --only
lock,design,bench,mutants`` and ``--only coverage`` on the commit "Tests:
near-tie blocks for the sliced merge comparators".

.. table:: Results of the function checks

   ================================= ============================================
   Check                             Result
   ================================= ============================================
   bench                             16 of 16 items pass
   cycles per slot, workload         0.997
   cycles per slot, mixed            1.012 (listed open)
   coverage                          3 of 3 items pass
   mutants, all modules              28 of 30 caught (bar 26)
   mutants, control                  16 of 20 caught (bar 14)
   ================================= ============================================

3. Surviving mutants
====================

Each surviving mutant is a weakness of the tests or a change that no test
can show. They are listed here with the reason found for each.

.. table:: Survivors

   ====================================================== ====================================================================
   Mutant                                                 Reason
   ====================================================== ====================================================================
   clock gate test enable inverted                        shows only in scan mode; the core is held in reset while its clock
                                                          would be stopped
   isolation stuck on the scan output clamp               the RTL ties the parser's scan outputs low until the chains are
                                                          stitched
   second window fill picks the first fill's group        reads the same row twice into the same slot; no output changes
   write-back planning terms (``wb_due``)                 feed only the stall taken when fewer than two groups have a free
                                                          row, which no run reaches
   intake end flag and window prefetch terms              remove a prefetch, so only throughput could change; no run showed a
                                                          stall, and the bench bounds throughput only on the workload run
   ====================================================== ====================================================================
