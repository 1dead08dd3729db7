Lane registers
==============

Each lane has one node on the register ring, with node number 1 + ``lane_id``. You reach its
registers with the ring's write, read and fetch packets. The registers live in the ``core_clk``
domain behind the bridge, so a read completes about four ``ring_clk`` cycles after its packet, and
you poll with fetch until the status byte shows valid. Addresses are byte addresses, and every register is
32 bits wide.

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 14 48

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x00
     - ``ID``
     - read
     - 0x0000_01LL
     - Lane number in bits [2:0] (LL above), register map version 1 in bits [15:8]
   * - 0x04
     - ``CONTROL``
     - read, write
     - 0x0000_0001
     - Bit 0 enables ingress. The decompressor reads it at each section header, and while it is
       0 every section is discarded without an event and counted as dropped. Only bit 0 is kept,
       and the other bits read as 0, as on the top.
   * - 0x08
     - ``SCRATCH``
     - read, write
     - 0
     - No function. You can use it to check the path to the lane.
   * - 0x0C
     - ``STATUS``
     - read
     -
     - Bit 0 is high while the decompressor holds a section, bit 1 while the engine is busy
   * - 0x10
     - ``SECTIONS_GOOD``
     - read
     - 0
     - Sections written whole into their region, each answered with ``EVT_READY``
   * - 0x14
     - ``SECTIONS_DROPPED``
     - read
     - 0
     - Sections dropped for any reason listed in the interface, cut short, discarded while
       ingress was disabled, or cancelled by ``CMD_RELEASE``
   * - 0x18
     - ``FIFO_OVERFLOWS``
     - read
     - 0
     - Words that found the ingress FIFO full outside a discard. Each starts a discard up to and
       including the section's last word.

Every other address is unknown. A write to an unknown or read-only address, or a read of an unknown
one, sets the bad address bit in the status byte and does nothing. The counters wrap at 2^32 and
are cleared only by the core reset. A fetch returns the data of the newest read that the node
accepted, and its valid bit follows the rule of :doc:`interface` (Register ring).
