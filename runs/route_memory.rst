Detailed route memory at 36 entries
===================================

Release 1.0's detailed route peaked at 42.9 GB on 12 threads for 120,000 cells (run R4) on a
machine with 49,487,516 kB of memory (``MemTotal``). The 36-entry block has 148,206 instances (140,335 cells) and
141,073 nets, so the route's memory was measured before a thread count was chosen for it.

Measurement
-----------

The database is P11's clock tree database after the global route of the flow's global-route
stage, with its settings but without its repairs (a session of its own, guides as the stage
writes them; 1,671,670 guides). Each trial ran ``detailed_route -droute_end_iter 1`` with the
flow's layers, was sampled every 20 or 30 seconds with ``ps``, and was stopped in its first
pass to keep the global-route stage of run P13, which ran beside it, out of swap. Figures are
the router's own count at each tenth of the pass, and the resident size (RSS) where stated.

.. list-table::
   :header-rows: 1

   * - progress of the first pass
     - 12 threads
     - 8 threads
     - 8 threads, MALLOC_ARENA_MAX=2
   * - track assignment done
     - 4.0 GB
     - 4.0 GB
     - 3.8 GB
   * - 10%
     - not logged
     - 16.9 GB (2.4 min)
     - 16.7 GB (7.4 min)
   * - 20%
     - 29.7 GB (3.7 min)
     - 28.9 GB (4.5 min)
     - stopped
   * - 30%
     - 30.7 GB (5.1 min)
     - 30.0 GB (6.3 min)
     -
   * - 50%
     - 34.9 GB (10.0 min)
     - stopped
     -
   * - 70%
     - 38.9 GB (16.5 min), 42.2 GB RSS
     -
     -

Reading
-------

- The memory follows the design and not the thread count: 8 threads held 2 to 3% less than
  12 at the same point of the pass. A glibc arena limit changed nothing but the speed (three
  times slower).
- Extrapolated from 70%, the first pass ends near 45 GB by the router's count (47 GB RSS).
  That is about all of the machine's memory, so the stage runs with nothing else beside it,
  on a machine with a swap area (40 GB here) as a safety margin, and it does not fit with room
  to spare at any thread count.
- The flow therefore gives the stage 12 threads (``FLOW_DETAIL_ROUTE_THREADS`` in
  ``flow/flow.mk``), the count that routes fastest for the same memory. The peak of the whole
  stage is recorded by the stage itself (``build/flow/logs/5_detail_route.time``) and is given
  in the record of each run that routes.

Whole stage, run P13
--------------------

Run P13's detailed route (the flow's stage on 12 threads, on P13's global route) ran to its end
beside a clock tree stage (2.6 GB) and four global-route sessions of 1.5 to 6 GB:

.. list-table::
   :header-rows: 1

   * - pass
     - markers after the pass
     - time
     - memory at the end of the pass, router's count
   * - 0
     - 53,442
     - 24.6 min
     - 41.1 GB (44.3 GB peak)
   * - 1
     - 9,367
     - 34.1 min
     - 39.1 GB (46.1 GB peak)
   * - 2
     - 6,884
     - 22.5 min
     - 35.1 GB
   * - 3
     - 350
     - 11.7 min
     - 34.2 GB
   * - 4
     - 14
     - 1.7 min
     - 34.0 GB
   * - 5
     - 0
     - 0.2 min
     - 34.0 GB

The stage took 1 h 35 min of routing (5,798 s in all) and peaked in its second pass at
46,129 MB by the router's count and 47,236,412 kB resident (``/usr/bin/time``), against the
machine's 49,487,516 kB (``MemTotal``): 95% of it. Whether the swap area was used in that hour
was not recorded. The stage does not fit with room to spare, and no thread count would make it
fit, since the thread count barely moves the memory. The thread count is pinned at 12, the
count that routes fastest, and each run that routes is to run the stage alone.

Not done: no setting of the router that might lower its memory was found or tried beyond the
arena limit.

Clock nets alone, run P19
-------------------------

An own session took P19's clock tree database, removed every net but the 1,207 clock nets (146,353
nets destroyed; the power grid, macros and cells kept), globally routed the clock nets (4 s) and
started ``detailed_route -droute_end_iter 3 -verbose 0`` on 4 threads. After 55 minutes it held
31.6 GB resident and had printed nothing past its guide and pin queries; it was stopped. Most of
the route's memory is therefore held for something other than the signal nets (the cells' pins,
the power grid or the grid of the die), and leaving nets out does not bring it down. What holds
it was not found.
