Mutant survivors
================

At a release the mutants check counts the design's own testbench (``dms_home_tb``) alone,
against the same bars as in CI: 26 of the 30 mutants drawn over all modules (85%) and 14 of the
20 in control logic (70%). The test-mode bench (``dms_home_scan_tb``) counts in CI but not
there. Both runs below use the default draw and ``--only mutants`` or
``--only bench,coverage,mutants``.

Before
------

Run ``build/mut-dev/base`` on the committed testbench:

.. code-block:: text

   pass all: 86.667 % (at least 85), 26 of 30 caught
   note: all: 73.3% by the design's own bench alone, which is what binds at a release
   note: control: 95.0% by the design's own bench alone, which is what binds at a release

The own bench missed eight of the 30:

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - mutant
     - change
     - caught before by
   * - 9
     - ``u_occ_lclk.capture_n`` stuck at 1
     - test-mode bench only
   * - 13
     - fast gate enable of ``u_occ_cclk`` stuck at 1
     - test-mode bench only
   * - 14
     - ``u_pclk_mux.test_enable`` inverted
     - test-mode bench only
   * - 15
     - functional pclk gate output inverted at the OR of ``u_pclk_mux``
     - test-mode bench only
   * - 23
     - one port's term of ``capped_presented`` stuck at 1 in ``dms_window``
     - none
   * - 24
     - reset value of ``snapshot_ack`` inverted in ``dms_apb``
     - none
   * - 27
     - ``later_count[1]`` bit 6 inverted in ``dms_window``
     - none
   * - 28
     - ``running & ~shift & closed[0]`` stuck at 0 in ``next_read_clear_q``
     - none

Mutant 108 (``u_occ_cclk.tck_open`` stuck at 1) was the only control mutant that the own bench
missed.

Tests added
-----------

All of them are in ``tb/dms_home_tb.sv``.

- APB output timing, in every run: ``apb_prdata`` and ``apb_pslverr`` must change only on a
  rising pclk edge, or on a rising tck edge in test mode. The link handshake check follows tck
  in test mode in the same way.
- Room for later cycles, in ``test=split``: port 3 holds cycle A open while port p (0 to 2)
  sends reads of new addresses in A+1, followed by a reserved-opcode flit. By the room rule
  of the window, port p alone places exactly ENTRIES/3 - p such entries (9, 8 and 7 at 28
  entries) and never one more. BAD_OPCODE shows whether the marker behind the reads was
  taken.
- Window rate, in ``test=throughput``: the conflict-free read streams are run with lclk
  over-driven at 0.6 ns, so that the ingress FIFOs stay full and the window sets the rate.
  The window must take at least 3.95 requests per cclk cycle. It takes 3.998.
- Capture, as a new run ``test=capture``: functional traffic with tck running, which the
  block must ignore, then entry into shift by the tester rules with a reply waiting on port 0
  and its reply ready raised as test_mode rises, and one capture with an APB read of ID in its
  setup phase. No handshake output may move before a tck edge, and the pclk capture pulse must
  register the read. The run ends in test mode.

A first version of the test-mode run (``test=scan``) also ran link and APB traffic on tck
pulses in shift and checked that each capture advanced a read by exactly two core cycles. It
caught 28 of 30 with the own bench alone (``build/mut-dev/after-scan``), but it failed the
gate-level simulation on the final netlist (``build/mut-dev/gatesim-scan``):

.. code-block:: text

   fail final/test=scan: fails from seed1, seed2, seed3, ones: BENCH FAIL

The final netlist has its scan chains stitched, so every clock edge with scan_en high shifts
the chains instead of running the logic. Only a capture means the same on the RTL and on that
netlist, so ``test=capture`` gives no tck pulse in shift. Traffic in shift stays in the
test-mode bench, which the gate-level simulation does not run.

The run ``test=capture`` toggles tck, and the bench check then needs a tck period in
``design.json``. The figures with the new run first came from a copy of the configuration and
of ``design.json`` in ``build/mut-dev/cfg`` that adds ``"+test=capture"`` to the bench runs and
sets tck's ``period_ns`` to 10.0. Commit 1fbb14c makes that change in ``design.json``, and a
``--only mutants`` run on it gave the same result: 90.0% by the own bench over all modules,
95.0% in control logic, with survivors 24 and 28.

After
-----

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - run
     - own bench, all
     - own bench, control
     - both benches, all
   * - ``build/mut-dev/base`` (before)
     - 22 of 30 (73.3%)
     - 19 of 20 (95%)
     - 26 of 30
   * - ``build/mut-dev/after`` (committed ``design.json``)
     - 25 of 30 (83.3%)
     - 19 of 20 (95%)
     - 28 of 30
   * - ``build/mut-dev/after-capture`` (with ``test=capture``)
     - 27 of 30 (90.0%)
     - 19 of 20 (95%)
     - 28 of 30

The APB timing check catches mutant 15, and the room test catches 23 and 27 in ``test=split``.
``test=capture`` catches 9 and 14. Mutants 13 and 108 change only the number of fast pulses in
a capture, which the own bench cannot see without shifting, so they stay with the test-mode
bench. Every run passes with no mutant, and with ``test=capture`` every run also passes on the
synthesised and the final netlist from all four starts (``build/mut-dev/gatesim-capture``).
Coverage by the own bench alone is 100% of lines and 98.4% of branches with ``test=capture``
(97.9% and 95.1% without). All twelve runs together simulate in 3.1 s (``rtl_simulation_s``).

Still open
----------

- Mutant 24 sets ``snapshot_ack`` during a cclk datapath reset. It changes only how long
  STATUS[3] stays high when a snapshot overlaps a cclk or lclk reset, whose values the
  specification leaves undefined. No check that the specification supports can see it.
- Mutant 28 keeps every read of A+1 speculative. The speculative grant still holds the
  barrier, so the outcome is unchanged and the read waits at most until A has finished.
  Neither the all-read nor the mixed stream rate moves (3.998 requests per cclk cycle and
  2.160 per lclk cycle with and without it).
- Mutants 13 and 108 are caught only by the test-mode bench.
