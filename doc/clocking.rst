Clocking
========

Each fast clock reaches its flops through its own clock controller
(``dms_occ``), and pclk through a static clock mux (``dms_clock_mux``). The
controller is the OR of two clock gates: a fast gate on the PLL clock and a
tck gate on the tester clock. Both gates are kit ICG cells behind
``dms_clock_gate``, and the OR is a kit OR2 cell behind ``dms_clock_or``. A
gate's latch takes its enable while its clock is low, so a gate only ever
passes whole pulses. The controller's only job is to make sure that the two
gates are never open at the same time.

.. list-table::
   :header-rows: 1
   :widths: 22 22 20 36

   * - root
     - block
     - inputs
     - passes
   * - ``core_cclk``
     - ``u_occ_cclk``
     - cclk, tck
     - cclk in ``func``, tck in ``shift``, two cclk pulses in ``capture``
   * - ``core_lclk``
     - ``u_occ_lclk``
     - lclk, tck
     - lclk in ``func``, tck in ``shift``, two lclk pulses in ``capture``
   * - ``core_pclk``
     - ``u_pclk_mux``
     - pclk, tck
     - pclk when test_mode is low, tck when it is high

Clock controller
----------------

The controller's state is held in a few flops. Each has an asynchronous set
or clear, so none of them becomes a scan flop. Each clock-gate enable is a flop
ANDed with the decoded mode, so that the enable is a flop output in the mode in
which the gate is open and a constant 0 where it is closed. That matters for
timing: OpenSTA passes no rising edge through an ICG whose enable case analysis
holds at 1, and it never reduces a flop output to a constant.

.. list-table::
   :header-rows: 1
   :widths: 22 16 32 30

   * - flop
     - clock
     - asynchronous control
     - job
   * - ``tck_open``
     - tck, falling
     - set while test_mode and scan_en are high
     - tck gate enable (ANDed with test_mode and scan_en), and its inverse is
       the stop flag
   * - ``stopped_first``, ``stopped_last``
     - fast, rising
     - cleared unless test_mode is high and scan_en low
     - synchroniser of the stop flag into the fast clock
   * - ``launch_issued``, ``capture_issued``
     - fast, rising
     - as above
     - count the two pulses
   * - ``fast_enable``
     - fast, rising
     - set while test_mode is low
     - fast gate enable (ANDed with ``stopped_last`` in test mode)

In functional mode (test_mode low) ``fast_enable`` is set and the tck gate
enable is low, so the root is the PLL clock and tck is blocked. In scan shift
(test_mode and scan_en high) ``tck_open`` is set and the capture state is
cleared, which closes the fast gate, so the root follows tck.

Capture sequence
~~~~~~~~~~~~~~~~

When scan_en falls, the tck gate closes at once, because its enable is
``tck_open & test_mode & scan_en``. If tck is high at that moment, the pulse in progress
completes. The next falling tck edge (t0 below) clears ``tck_open``. From then
on the tck gate is closed and its output low, and the stop flag is passed to
the fast clock.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - fast rising edge after t0
     - event
   * - 1st, 2nd
     - ``stopped_first`` and then ``stopped_last`` are set
   * - 3rd
     - ``fast_enable`` is set, ``launch_issued`` follows
   * - 4th
     - launch pulse passes, ``capture_issued`` is set
   * - 5th
     - capture pulse passes, ``fast_enable`` clears
   * - from the 6th
     - the fast gate stays closed until scan_en rises and falls again

In silicon the synchroniser can take one more edge, so both pulses are done
and the fast gate is closed no later than 6.5 fast periods after t0 (6.2 ns
for cclk and 6.5 ns for lclk). When scan_en rises, ``tck_open`` is set at once and
the capture state is cleared, which closes the fast gate at once. The next tck
pulse passes as the first shift pulse.

The only crossing between the clocks is the stop flag into ``stopped_first``,
which feeds ``stopped_last`` alone. The asynchronous controls of the fast flops
are decoded from test_mode and scan_en, so a fall of scan_en releases the
capture state at any phase of the fast clock. The release is safe because it
comes while the D inputs still equal the reset values: ``tck_open`` stays set
until t0, and tester rule 5 puts t0 at least 1 ns after the fall, which the
scan-enable network must meet (`Timing constraints`_).

pclk mux
--------

The pclk mux has the same structure, with one gate on pclk and one on tck.
Each enable is a flop that the select sets asynchronously, ANDed with the
select, so the enable of the open gate is never a constant for STA. The select is
static. When test_mode changes, the gate that closes finishes its current
pulse and the gate that opens passes its next whole pulse. The mux therefore
cuts no pulse, and tester rule 1 keeps the two from meeting at the OR.

Tester rules
------------

The controller gives exactly two fast pulses, and no truncated or merged
pulse at any root, when the tester keeps these rules. Times are taken at the
block's pins, and t0 is the first falling tck edge after scan_en falls.

.. list-table::
   :header-rows: 1
   :widths: 6 54 40

   * - rule
     - requirement
     - reason
   * - 1
     - Change test_mode only with scan_en high and tck held low, and give no
       rising tck edge for 10 ns before and after the change.
     - The closing gate can still pass half a pclk period, and half a fast
       period in each controller.
   * - 2
     - After scan_en falls, give at least one falling tck edge. If scan_en
       falls while tck is high (launched off the last shift pulse), t0 is
       that pulse's falling edge. If tck is low, t0 is the falling edge of the
       next pulse, which is then the pclk capture pulse.
     - The sequence starts from the recorded stop.
   * - 3
     - Keep scan_en low for at least 8 ns after t0.
     - Both pulses are done by 6.5 fast periods after t0.
   * - 4
     - Pulse tck exactly once for the pclk domain while scan_en is low. Apart
       from rule 5, its rising edge may come at any time in the window, and
       scan_en may rise in its high phase.
     - The cclk and lclk roots never see it.
   * - 5
     - Give no tck edge, rising or falling, sooner than 1 ns after scan_en
       rises or falls.
     - Every scan flop, both tck gates, ``tck_open`` and the capture clears
       must take the new value first. Mode ``scan_switch`` holds the
       scan-enable network to 0.7 ns, which leaves the 0.3 ns setup
       uncertainty of tck.

A tester that changes scan_en within its port budget, no later than 4 ns
after a rising tck edge, and keeps tck high for half its period keeps rule 5.
Rule 5 also covers the fast flops after a fall, because their launch pulse
comes three fast periods after t0 at the earliest.

A scan_en rise that breaks rule 3 aborts the sequence. The roots then get
fewer than two fast pulses, each of them whole in the zero-delay simulation.
In silicon an abort close to a fast clock edge can leave the fast gate's latch
metastable, so at-speed patterns must keep rule 3.

Timing constraints
------------------

Case analysis cannot resolve the gates' latches, so each mode's SDC stops the
clocks that the hardware blocks. Without these stops STA times paths that
never occur, such as a cclk flop launched on cclk and captured on tck.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - mode
     - stop
     - because
   * - ``capture``
     - tck at the GCLK pin of ``u_tck_gate`` in both controllers
     - the tck gate is closed for the whole capture window, so the tck pulse
       for pclk must not reach cclk or lclk flops
   * - ``capture``
     - pclk at the GCLK pin of ``u_pclk_mux.u_func_gate``
     - test_mode closes the functional gate
   * - ``shift``
     - cclk and lclk at the GCLK pin of ``u_fast_gate`` in each controller,
       pclk at ``u_pclk_mux.u_func_gate``
     - the fast gates are closed by the cleared ``stopped_last`` and the
       functional gate by test_mode
   * - ``scan_switch``
     - as in ``capture``
     - the bound on scan_en ignores clock latency, so the clocks only set
       the setup and recovery times at its endpoints

In ``capture`` the fast flops are timed on cclk and lclk through the fast
gates, and the pclk domain on tck through the mux.

Case analysis holds test_mode in every mode, at 0 in ``func`` and at 1 in the
test modes. It holds scan_en at 1 in ``shift`` and at 0 in ``func`` and
``capture``, so that each scan flop takes one input, and none of these three
modes times scan_en itself.

The ``scan_switch`` mode times the switch between shift and capture. It leaves
scan_en free, without an input delay, as an asynchronous input. It bounds
every path from the scan_en pin to 0.7 ns with ``set_max_delay
-ignore_clock_latency`` and cuts their hold checks. The paths lead to the SE
pins of the scan flops, both tck gates, ``tck_open`` and the capture clears of
both controllers. Tester rule 5 rests on this bound. With ideal clocks it is
also the setup side of the port budget of scan_en (4 ns on tck) at
``tck_open``, where a fall 4 ns after a rising tck edge leaves 1 ns to the
falling edge that is t0, and it lies well inside that budget at the other
endpoints. The hold side of the port budget is timed only in the flow's SDC,
where scan_en is free with its input delay.

STA leaves out the arcs through asynchronous sets and clears, so the bound
does not cover the set of ``tck_open`` that reopens the tck gates when scan_en
rises, or the clear of ``stopped_last`` that closes the fast gates. On the
placed database at SS these add 70 ps and 140 ps to the paths that the bound
covers (placement estimates).

Verification
------------

The pulse-sequence simulation (``tests/pulse/run.sh``) is a zero-delay Icarus
run of both controllers, the pclk mux and the three reset synchronisers, with
the kit models of the ICG and OR2 cells. It sweeps the scan_en fall over 100
phases of tck at 10 offsets of the tck grid against free-running cclk
(0.952 ns) and lclk (1.000 ns), with scan_en low for 8 ns after t0 or longer.
It also asserts the functional resets during sequences and raises scan_en
early, from 0.1 ns to 16 ns after it fell. At every root it counts the rising
edges while scan_en is low, and it checks that each pulse is one whole pulse of
its source, high for 45% to 55% of the source period, and low for at least 45%
before it. In shift every root must follow tck, and in functional mode its own
clock.

.. list-table::
   :header-rows: 1
   :widths: 40 14 14 16 16

   * - group
     - sequences
     - failed
     - fast pulses
     - pclk pulses
   * - rules kept, phase sweep
     - 1000
     - 0
     - 2
     - 1
   * - functional reset in sequence
     - 60
     - 0
     - 2
     - 1
   * - scan_en raised early
     - 320
     - 0
     - 0 to 2
     - 0 to 1

``tests/pulse/run.sh --faults`` also runs two broken cases, each of which must
fail. In ``+fault=rule`` scan_en rises inside a fast pulse and tck rises
0.1 ns later, which breaks rules 3 and 5, and the merged pulses at the cclk
and lclk roots are reported. In ``+fault=count`` the expected count is 3.

The four-state simulation (``tests/fourstate/run.sh``) runs the whole of
``dms_home`` in Icarus with the macro models and checks that no control
output is unknown after the resets.
