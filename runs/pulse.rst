Pulse-sequence simulation
=========================

``tests/pulse/run.sh --faults`` simulates both clock controllers and the pclk mux in Icarus
Verilog with zero delay and the kit's cell models, at commit 4e360de. The first group sweeps the
scan_en fall over 100 phases of tck against each of 10 offsets of the fast clocks (cclk 0.952 ns,
lclk 1.000 ns, tck 10 ns) and gives the tester one tck pulse for the pclk domain. The second
asserts the functional resets during the sequences, and the third raises scan_en early, between
0.1 and 16 ns after it fell.

.. code-block:: text

   leaving test mode
   functional mode again: 308 cclk, 293 lclk and 30 pclk pulses passed
   
   | group                          | sequences | failed | fast pulses min..max | pclk pulses min..max |
   |--------------------------------|-----------|--------|----------------------|----------------------|
   | rules kept, phase sweep        |      1000 |      0 |         2..2          |         1..1          |
   | functional reset in sequence   |        60 |      0 |         2..2          |         1..1          |
   | scan_en raised early           |       320 |      0 |         0..2          |         0..1          |
   | tester rule broken             |         0 |      0 |        99..-1         |        99..-1         |
   
   root pulses checked: cclk 8599, lclk 8567, pclk 6778
   pulse errors: cclk 0, lclk 0, pclk 0; reset errors 0; functional errors 0; count failures 0
   PULSE PASS
   tests/pulse/pulse_tb.sv:530: $finish called at 8098000000 (10fs)

Every sequence that keeps the tester rules of the clocking note gives exactly two pulses at the
cclk and lclk roots and one at the pclk root, and no pulse at any root is truncated or merged.
An early scan_en rise ends the sequence with fewer pulses, none of them short.

The test was seen to fail on bad input. With ``+fault=rule`` the tester raises scan_en inside a
fast pulse and pulses tck 0.1 ns later: four sequences fail with merged pulses and the run ends
PULSE FAIL. With ``+fault=count`` the test expects three pulses, and all 1,060 rule-keeping
sequences fail. ``run.sh --faults`` passes only when both fault runs fail.

Not covered: metastability and real delays. A scan_en edge near a fast clock edge is kept out
by the tester rules, not by this simulation.
