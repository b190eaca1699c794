Resets
======

The block has one active-low reset pin per clock domain: ``cclk_rst_n``,
``lclk_rst_n`` and ``pclk_rst_n``. Each pin is asserted asynchronously into a
reset synchroniser (``dms_reset_sync``) in its own clock, which releases on a
clock edge. Two plain flops without an asynchronous clear follow each
synchroniser, so the reset that reaches the logic leaves a timed flop. Every
other flop of the datapath uses its domain's reset synchronously. The reset
sequencer (``dms_reset``) turns the three requests into the datapath resets
``cclk_reset``, ``lclk_reset`` and ``pclk_reset`` and into ``port_open``, the
gate of the link handshakes.

The clocks that the sequencer counts are those behind the clock controllers
and the pclk test mux. In functional mode they are the ``cclk``, ``lclk`` and
``pclk`` pins, and every clock must run while a reset is in force.

Normal sequence
---------------

A request from ``cclk_rst_n`` or ``lclk_rst_n`` is handled in lclk. A cclk
request first passes a two-flop synchroniser into lclk. On the next lclk edge
``port_open`` falls, and with it ``linkK_req_ready`` and ``linkK_rsp_valid`` on
every port, because both are the AND of their own register and ``port_open``.
On the following lclk edge the sequencer asks for the cclk datapath reset. The
request passes a synchroniser and a register into cclk, where it asserts
``cclk_reset``. Once lclk sees the cclk datapath in reset, through another
synchroniser, it asserts ``lclk_reset``.

The cclk datapath is reset first because each side of a FIFO reads the other
side's Gray pointer. While one side is in reset and the other still runs, the
running side sees the pointer of the reset side jump to zero in one step,
which its synchroniser can capture as any value. With the cclk side reset
first, only the lclk side runs on such a value, behind the closed ports, and
no stale or corrupt flit reaches the window or a bank.

Both datapaths stay in reset until the request has ended. Once the ports have
closed, the sequence runs to its end even if the request was shorter than the
minimum length below.

On release, ``lclk_reset`` falls first and ``cclk_reset`` follows 3 to 4 cclk
cycles later through the synchroniser. After every cclk datapath reset the
priority shadow is invalid (``order_valid`` low) and the pclk side sends the
PRIORITY register again. ``port_open`` rises on an lclk edge once the lclk
datapath is out of reset, the cclk datapath is seen out of reset and
``order_valid`` is seen high.

.. list-table:: Datapath contents and the resets that clear them
   :header-rows: 1
   :widths: 55 45

   * - contents
     - cleared by
   * - port registers, ingress FIFO write side, egress FIFO read side and
       output registers
     - ``lclk_reset``
   * - ingress FIFO read side, window, scheduler, crossbars, bank registers,
       reply registers, egress FIFO write side and storage, counters,
       priority shadow, cclk side of both APB handshakes
     - ``cclk_reset``
   * - APB registers, snapshot registers, pclk side of both handshakes,
       APB read data, error and ready registers
     - ``pclk_reset``
   * - SRAM contents
     - never

Reset of one domain alone
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - pin
     - effect
   * - ``cclk_rst_n``
     - the ports close, then both the lclk and the cclk datapath are reset as
       above. The counters are cleared, the priority shadow becomes invalid
       and is loaded again from PRIORITY. The APB registers keep their values
   * - ``lclk_rst_n``
     - the same sequence and the same effect as ``cclk_rst_n``
   * - ``pclk_rst_n``
     - the APB registers and the snapshot registers return to their reset
       values and the pclk side sends the order (0xE4) again. ``port_open``,
       the counters and the priority shadow, which stays valid, are not
       affected

A cclk or lclk reset clears both sides of every FIFO because a flit lost on
one side would leave a design cycle that never closes, and pointers reset on
one side alone would replay stale entries.

Minimum lengths
---------------

A reset held for its minimum length covers the whole sequence up to the point
at which both datapaths have been cleared. The counts below are worst cases. A
synchroniser takes up to 3 edges of its destination clock (two flops and the
phase of the first sample), and a synchronous reset clears its flops on the
first edge after it is asserted.

.. list-table:: ``cclk_rst_n``
   :header-rows: 1
   :widths: 64 18 18

   * - step
     - cclk
     - lclk
   * - two plain flops after the synchroniser
     - 2
     -
   * - request into lclk
     -
     - 3
   * - ports close
     -
     - 1
   * - cclk datapath reset requested
     -
     - 1
   * - request into cclk
     - 3
     -
   * - ``cclk_reset`` asserted
     - 1
     -
   * - cclk datapath cleared
     - 1
     -
   * - cclk datapath seen in reset in lclk
     -
     - 3
   * - ``lclk_reset`` asserted
     -
     - 1
   * - lclk datapath cleared
     -
     - 1
   * - total
     - 7
     - 10

.. list-table:: ``lclk_rst_n``
   :header-rows: 1
   :widths: 64 18 18

   * - step
     - cclk
     - lclk
   * - two plain flops after the synchroniser
     -
     - 2
   * - ports close
     -
     - 1
   * - cclk datapath reset requested
     -
     - 1
   * - request into cclk
     - 3
     -
   * - ``cclk_reset`` asserted
     - 1
     -
   * - cclk datapath cleared
     - 1
     -
   * - cclk datapath seen in reset in lclk
     -
     - 3
   * - ``lclk_reset`` asserted
     -
     - 1
   * - lclk datapath cleared
     -
     - 1
   * - total
     - 5
     - 9

A pclk reset takes the two plain flops and one edge to clear the APB
registers, 3 pclk cycles.

.. list-table:: Minimum reset lengths
   :header-rows: 1
   :widths: 25 40 35

   * - pin
     - cycles
     - at 1.05 GHz, 1.0 GHz and 100 MHz
   * - ``cclk_rst_n``
     - 7 cclk + 10 lclk
     - 16.7 ns, use at least 17 ns
   * - ``lclk_rst_n``
     - 5 cclk + 9 lclk
     - 13.8 ns, use at least 14 ns
   * - ``pclk_rst_n``
     - 3 pclk
     - 30 ns
   * - all together
     - the longest of the three
     - 30 ns

The ports close at most 2 cclk and 4 lclk cycles (5.9 ns) after
``cclk_rst_n`` falls, and at most 3 lclk cycles after ``lclk_rst_n`` falls.

Release and reopening
---------------------

.. list-table:: From the release of ``cclk_rst_n`` to open ports
   :header-rows: 1
   :widths: 64 18 18

   * - step
     - cycles
     - clock
   * - reset synchroniser and two plain flops
     - 4
     - cclk
   * - end of the request into lclk
     - 3
     - lclk
   * - ``lclk_reset`` released, cclk release requested
     - 1
     - lclk
   * - ``cclk_reset`` released
     - 4
     - cclk
   * - priority order loaded (request already raised)
     - 3
     - cclk
   * - ``order_valid`` and the cclk state seen in lclk, ports open
     - 4
     - lclk

The pclk side raises its request as soon as it sees ``order_valid`` low, which
takes up to 5 pclk cycles (50 ns) from the assertion of ``cclk_reset``. After a
reset shorter than that, the ports open up to about 50 ns after the release.

.. list-table:: From the release of ``pclk_rst_n`` to the first APB transfer
   :header-rows: 1
   :widths: 64 18 18

   * - step
     - cycles
     - clock
   * - reset synchroniser
     - 2
     - pclk
   * - two plain flops, ``pclk_reset`` released
     - 2
     - pclk
   * - read data and error formed, ``apb_pready`` raised
     - 1
     - pclk
   * - transfer completes
     - 1
     - pclk

The count starts at the first rising pclk edge after the release, which the
synchroniser takes unless the release falls within its recovery time. The
transfer therefore completes on the sixth edge, or the seventh.

Handshakes and FIFOs
--------------------

A flit transferred on the lclk edge at which ``port_open`` falls is taken into
the port register and then lost with the rest of the ingress FIFO. A reply
transferred on that edge is delivered, and the replies behind it are
discarded. No port accepts a transfer while the datapath behind it is in
reset, because ``port_open`` falls before either datapath reset is asserted
and rises only after both datapaths have left reset.

The APB port inserts wait states instead. ``apb_pready`` is low while
``pclk_reset`` is asserted and for one pclk cycle after it, in which a waiting
transfer's read data and error are formed. It is the AND of a register that
``pclk_reset`` clears and of ``pclk_reset`` inverted, because the register
falls one edge after ``pclk_reset`` rises. The two are pclk flops that never
change in opposite directions on one edge, so ``apb_pready`` does not glitch.
``pclk_reset`` rises on the second pclk edge after the pin falls, so a transfer
that completes on one of the first two edges is served and then cleared by the
reset.

The ingress and egress FIFO pointers and their synchronisers are reset in both
domains by the same sequence. Between the cclk and the lclk reset the lclk
side can load a wrong entry into an egress output register or count a wrong
ingress level, and both are cleared by ``lclk_reset`` before the ports open.
The lclk side leaves reset first with the ports still closed, so no entry is
written before the cclk side has left reset with its own pointers at zero.

The priority handshake is a four-phase request and acknowledge. The pclk side
holds the order steady from the rise of its request until it sees the
acknowledge, and starts a transfer only when it sees the acknowledge low. A
cclk reset clears the acknowledge, and the pclk side then either completes the
transfer after the reset or sends again because the shadow is invalid. A pclk
reset drops the request and sends the order again once its reset has ended.
The order changes only after the request has been low for a whole pclk cycle,
so the cclk side never loads it while it moves, and a pclk reset that finds a
request raised clears the order one pclk cycle later. The snapshot handshake
follows the same rules, but the cclk reset clears the counter copy at once. A
snapshot that overlaps a cclk reset therefore returns undefined values, and you
take it again after the reset.

Test mode
---------

In test mode every synchronised reset is held inactive, and the datapath
resets are gated off after the sequencer, so the tester controls every flop.
After test mode, apply all three resets for their minimum lengths before
functional traffic.
