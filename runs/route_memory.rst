Detailed route memory at 36 entries
===================================

Release 1.0's detailed route peaked at 42.9 GB on 12 threads for 120,000 cells (run R4) on a
machine with 47 GB of memory. The 36-entry block has 148,206 instances (140,335 cells) and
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
- Extrapolated from 70%, the first pass ends near 45 GB by the router's count (47 GB RSS),
  and later passes were not measured. That is about all of the machine's 47 GB, so the stage runs with nothing else beside it, on a machine with a swap area
  (40 GB here) as a safety margin, and it does not fit with room to spare at any thread count.
- The flow therefore gives the stage 12 threads (``FLOW_DETAIL_ROUTE_THREADS`` in
  ``flow/flow.mk``), the count that routes fastest for the same memory. The peak of the whole
  stage is recorded by the stage itself (``build/flow/logs/5_detail_route.time``) and is given
  in the record of each run that routes.

Not done: no trial routed a whole pass, and no setting of the router that might lower its
memory was found or tried beyond the arena limit.
