R3: third full sign-off run and release 1.0
===========================================

Run R3 is the third ``make signoff`` on the routed block and the release run of 1.0. It started
from a clean clone of commit a62deba with an empty build folder and an empty HOME. The clone was
moved during the run, each time before the first stage whose inputs changed:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - commit
     - why the clone moved, and from which stage the run went on
   * - 5d49953
     - first start; stopped in synthesis for the flow constraints below
   * - a62deba
     - the flow constraints time the functional ports on tck as well; the run started again from
       synthesis
   * - c82a89c
     - the clock tree stage's first result left a register of ingress port 0 on the lclk trunk,
       115 um from its driver, at 280.5 ps of clock slew at TT; stopped in global route, and the
       run went on from the clock tree stage
   * - b45045e
     - the trunk check of c82a89c counted the tree builder's dummy loads and moved the registers of
       292 leaf nets; stopped in the clock tree stage and started again there
   * - b5e3b1e, 0538eb0
     - the ECO stage's route session and an 8 ps hold margin, during global route; no stage that
       had run reads them

Every stage before the clock tree ran once, at a62deba, and every later stage ran once, at 0538eb0
or with inputs equal to it. Stages ran at pinned thread counts: 8 for placement and the clock
tree, 12 for global and detailed route, 8 for the ECO stage, 4 for the rest.

Flow
----

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - stage
     - result
   * - synthesis
     - 119,756 cells, 27,149 um2
   * - clock tree
     - every SRAM clock pin on a leaf buffer of its own (32 buffers), one register moved off a
       trunk net, 7,407 hold buffers; setup -18.4 ps and hold +6.8 ps after repair on estimates;
       0 of 17,386 clock pins over 60 ps at TT on estimates (worst 49.9 ps, an SRAM clock pin);
       8.4 minutes, 2.9 GB
   * - global route
     - before repair -129.2 ps setup and -5.7 ps hold; -1.8 ps after the first repair and reroute;
       +19.1 ps setup and +10.0 ps hold after the second; no overflow, no slew or capacitance
       violator; 40.6 minutes, 4.9 GB
   * - detailed route
     - 8 passes to 0 markers (43,782, 7,137, 5,415, 236, 16, 10, 2, 0), 1 h 20 min on 12 threads,
       peak 43.7 GB
   * - ECO
     - residue on its own extraction: 0 markers, 0 slew and capacitance violations, setup
       +14.7 ps, hold +1.2 ps, 0 clock pins over 70 ps at SS; repair added 60 hold buffers and
       1 slew buffer (61 cells, 4.3 minutes, 5.3 GB); the route session routed 335 nets
       (214 across the changed cells) to 0 markers in 6 passes (1,227, 201, 80, 7, 7, 0),
       12.8 minutes, 23.7 GB
   * - mesh
     - every V7 array redrawn with 20 rows (1,514 VSS, 1,462 VDD); no new stack was needed
   * - final
     - DEF, GDS and SPEF written
