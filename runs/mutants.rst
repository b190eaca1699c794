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
- Test mode, as a new run ``test=scan``: traffic with tck running in functional operation,
  entry into shift with a flit presented as test_mode rises, APB and link traffic on tck in
  shift, three at-speed captures that must advance a read by exactly two core cycles, and
  all three resets back into functional traffic.

The run ``test=scan`` toggles tck, and the bench check then needs a tck period in
``design.json``. The committed ``design.json`` keeps eleven runs and ``"period_ns": null`` for
tck. The test-mode figures below come from a copy of the configuration and of ``design.json``
in ``build/mut-dev/cfg`` that adds ``"+test=scan"`` to the bench runs and sets tck's
``period_ns`` to 10.0.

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
   * - ``build/mut-dev/after-scan`` (with ``test=scan``)
     - 28 of 30 (93.3%)
     - 20 of 20 (100%)
     - 28 of 30

The APB timing check catches mutant 15 in ``test=workload``, and the room test catches 23 and
27 in ``test=split``. With ``test=scan`` in the own bench it also catches 9, 13, 14 and 108.
Every run of both configurations passes with no mutant, and coverage by the own bench alone
rises to 100% of lines and 98.4% of branches with ``test=scan`` (97.9% and 95.1% without).
All twelve runs together simulate in 2.9 s (``rtl_simulation_s`` in ``build/mut-dev/after-scan``).

Still open
----------

- Mutant 24 sets ``snapshot_ack`` during a cclk datapath reset. It changes only how long
  STATUS[3] stays high when a snapshot overlaps a cclk or lclk reset, whose values the
  specification leaves undefined. No check that the specification supports can see it.
- Mutant 28 keeps every read of A+1 speculative. The speculative grant still holds the
  barrier, so the outcome is unchanged and the read waits at most until A has finished.
  Neither the all-read nor the mixed stream rate moves (3.998 requests per cclk cycle and
  2.160 per lclk cycle with and without it).
- The release bar needs ``test=scan`` in the own bench, so ``design.json`` must list it and
  give tck a period of 10.0 ns. Until then the own bench reaches 25 of 30.
