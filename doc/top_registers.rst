Top registers
=============

The top has node 0 on the register ring, ahead of the eight lanes. You reach its registers with the
ring's write, read and fetch packets, as for a lane. The registers live in the ``core_clk`` domain
behind the bridge, so you poll with fetch until the status byte shows valid. Addresses are byte
addresses, and every register is 32 bits wide.

.. list-table::
   :header-rows: 1
   :widths: 10 20 10 14 46

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x00
     - ``ID``
     - read
     - 0x0000_0180
     - Node kind 0x80 (the top) in bits [7:0], register map version 1 in bits [15:8]
   * - 0x04
     - ``CONTROL``
     - read, write
     - 0x0000_0001
     - Bit 0 enables descriptor intake. While it is 0, ``desc_ready`` stays low and no
       descriptor is taken. Occasions already live run to the end, and a new occasion that waits in
       intake is still admitted once its resources are free.
   * - 0x08
     - ``SCRATCH``
     - read, write
     - 0
     - No function. You can use it to check the path to the top.
   * - 0x0C
     - ``LIVE``
     - read
     - 0
     - Number of live occasions, 0 to 8, in bits [3:0]
   * - 0x10
     - ``OCCASIONS_DONE``
     - read
     - 0
     - Occasions whose reports are complete
   * - 0x14
     - ``DEADLINES_MISSED``
     - read
     - 0
     - Occasions released at their deadline
   * - 0x18
     - ``DESCRIPTORS_REJECTED``
     - read
     - 0
     - Descriptors rejected at intake, each answered with a summary that has the rejected flag
   * - 0x1C
     - ``OCCASIONS_DROPPED``
     - read
     - 0
     - Occasions that had a section dropped, counted once each

Only the written bits of ``CONTROL`` are kept, and its other bits read as 0. ``LIVE`` is sampled one
``core_clk`` cycle after the scheduler's count. The counters count the scheduler's events one each,
wrap at 2^32 and are cleared only by the core reset.

Every other address is unknown. A write to an unknown or read-only address, or a read of an unknown
one, sets the bad address bit in the status byte and does nothing. A ring reset keeps every
register. A core reset returns them to the values above.
