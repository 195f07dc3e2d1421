Register map
============

Configuration, counters and the memory self-test of gravina-pda are reached through the register ring, a 40-bit shift register on ``ring_clk`` that can be chained through several chips. The registers sit in the ring domain. The fields used in the core and bunch domains are copied into shadow registers there after every write and at the end of every reset, and the counters and ``BIST_STATUS`` are captured in their own domains after a read access. The behaviour of each field is specified in the Interface document (Register ring, Configuration changes, Resets and Memory self-test). This document gives the complete map and the sequences that program the chip and run the self-test.

Access
------

``ring_in`` and ``ring_sel`` are sampled on the rising edge of ``ring_clk``. In every cycle with ``ring_sel`` high the register shifts by one bit towards ``ring_out``, taking ``ring_in`` into bit 0. ``ring_out`` shows bit 39 and changes after the rising edge, so the master samples it before the next shifting edge. An access to one chip is 40 cycles with ``ring_sel`` high, bit 39 first. When ``ring_sel`` falls the chip decodes the word below. ``ring_sel`` must then stay low for at least 16 ring cycles before the next access, or read data are undefined and a write may take effect late.

.. list-table:: Access word
   :header-rows: 1

   * - Bits
     - Field
     - Values
   * - 39:38
     - command
     - ``01`` write, ``10`` read, ``00`` and ``11`` no operation
   * - 37:32
     - address
     - 0x00 to 0x3F
   * - 31:0
     - data
     - the value written, or the value read

The shift register keeps its content between accesses, and the next access shifts out the 40 bits that the previous one left. A write or a no operation comes back as it was sent, which lets the master check the ring. A read comes back with its command and address and with the data field replaced by the register's value, captured after the read access has ended. A read therefore takes two accesses: the read and any access after it, often the next read or a no operation.

In a chain of several chips the master drives ``ring_in`` of the first chip, each ``ring_out`` drives the next chip's ``ring_in`` and the last ``ring_out`` returns to the master. An access is then 40 cycles per chip. The first 40 bits shifted in end in the last chip of the chain, and the first 40 bits shifted out come from it. A chip that is not to be accessed gets a no operation.

.. list-table:: Example access words
   :header-rows: 1

   * - Word (hex)
     - Access
   * - ``80_0000_0000``
     - read ``CHIP_INFO``, which the next access returns as ``80_0110_000n`` for ``chip_id`` n
   * - ``41_0000_000F``
     - write ``CONTROL``: every lane enabled, no soft reset (the reset value)
   * - ``41_0000_0300``
     - write ``CONTROL``: every lane disabled, both soft resets set
   * - ``42_0000_0004``
     - write ``TOT_THRESHOLD``: keep hits with a ToT of 4 or more
   * - ``43_0000_01CC``
     - write ``TIMEOUT``: 460, which is 27.26 us
   * - ``47_0000_FFFF``
     - write ``COUNTER_CLEAR``: clear every counter
   * - ``9A_0000_0000``
     - read ``TRIGGER_LOST``
   * - ``00_0000_0000``
     - no operation

Registers
---------

Unused addresses (0x08 to 0x0F and 0x20 to 0x3F) read as 0, and writes to them are ignored. Unused bits read as 0 and read-only bits ignore writes. A write to a read-only register has no effect.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Domain
   * - 0x00
     - ``CHIP_INFO``
     - read
     - ``0x0110000n`` for ``chip_id`` n
     - constants and the ``chip_id`` pins
   * - 0x01
     - ``CONTROL``
     - read, write
     - ``0x0000000F``
     - ring, with ``LANE_ENABLE`` shadowed in the core and bunch domains
   * - 0x02
     - ``TOT_THRESHOLD``
     - read, write
     - ``0x00000000``
     - ring, shadowed in the core domain
   * - 0x03
     - ``TIMEOUT``
     - read, write
     - ``0x0000010E``
     - ring, shadowed in the core domain
   * - 0x04
     - ``STATUS_MASK``
     - read, write
     - ``0x00003FFF``
     - ring
   * - 0x05
     - ``BIST_CONTROL``
     - read, write
     - ``0x00000000``
     - ring, shadowed in the core domain
   * - 0x06
     - ``BIST_STATUS``
     - read
     - ``0x00000000``
     - core, captured on a read
   * - 0x07
     - ``COUNTER_CLEAR``
     - write, reads as 0
     -
     - ring, passed to the core and bunch counters
   * - 0x10 to 0x1F
     - counters
     - read
     - ``0x00000000``
     - core or bunch (see Counters), captured on a read

Every register is reset by ``rst_n`` alone. The soft resets change no register, counter or shadow. At the end of any reset the shadows load the ring registers again.

.. list-table:: Fields
   :header-rows: 1
   :widths: 16 8 8 18 10 10 30

   * - Register
     - Bits
     - Width
     - Field
     - Access
     - Reset
     - Meaning
   * - ``CHIP_INFO``
     - 31:24
     - 8
     - version
     - read
     - 0x01
     - version of the register map
   * -
     - 23:21
     - 3
     - ``METAL_REV``
     - read
     - 0
     - metal revision, 0 on a release with base layers of its own and one more for each metal-only change on them
   * -
     - 20:16
     - 5
     - ``SLOTS``
     - read
     - 16
     - slots per lane
   * -
     - 2:0
     - 3
     - ``chip_id``
     - read
     - pins
     - the ``chip_id`` straps, as copied into every frame
   * - ``CONTROL``
     - 3:0
     - 4
     - ``LANE_ENABLE``
     - read, write
     - 0xF
     - bit ``i`` enables lane ``i``
   * -
     - 8
     - 1
     - ``CORE_RESET``
     - read, write
     - 0
     - holds the core domain's data path in reset while set
   * -
     - 9
     - 1
     - ``BUNCH_RESET``
     - read, write
     - 0
     - holds the bunch domain's data path in reset while set
   * - ``TOT_THRESHOLD``
     - 3:0
     - 4
     - threshold
     - read, write
     - 0
     - a hit is kept if its ToT is at least the threshold
   * - ``TIMEOUT``
     - 11:0
     - 12
     - timeout
     - read, write
     - 270
     - a trigger's timeout in units of 8 core cycles (59.26 ns), so the reset value gives 16.0 us
   * - ``STATUS_MASK``
     - 13:0
     - 14
     - mask
     - read, write
     - 0x3FFF
     - bit ``i`` lets counter ``0x12 + i`` drive ``status``
   * - ``BIST_CONTROL``
     - 0
     - 1
     - ``START``
     - read, write
     - 0
     - a change from 0 to 1 starts the self-test, a change to 0 stops it and clears ``BIST_STATUS``
   * - ``BIST_STATUS``
     - 0
     - 1
     - ``DONE``
     - read
     - 0
     - the test has ended or was refused
   * -
     - 1
     - 1
     - ``PASS``
     - read
     - 0
     - set with ``DONE`` when no memory failed
   * -
     - 2
     - 1
     - ``REFUSED``
     - read
     - 0
     - set with ``DONE`` when the start was refused
   * -
     - 14:4
     - 11
     - ``FAIL``
     - read
     - 0
     - one bit per memory (see Memory self-test)
   * - ``COUNTER_CLEAR``
     - 15:0
     - 16
     - clear
     - write
     -
     - bit ``i`` clears counter ``0x10 + i``
   * - counters
     - 15:0
     - 16
     - count
     - read
     - 0
     - saturates at 0xFFFF

``METAL_REV`` is 0 on this chip, whose base layers are its own. A later change made in the metal layers alone on the same base layers reads one more, and the version of the register map stays 0x01, because the map itself does not change. The values that earlier parts read are given in the Integration notes, section Earlier parts.

Because ``CONTROL`` holds the lane enables and both soft reset bits, every write to it sets all three fields. A write that changes the lanes must carry the reset bits that are wanted afterwards, and the reverse.

Counters
--------

Counters are cleared only by ``rst_n`` and ``COUNTER_CLEAR``. A counter and its clear in the same cycle give zero, so an event that coincides with the clear is lost. The per-lane counters of the core domain can count up to four events in one core cycle. ``TRIGGER_LOST`` counts in both domains and reads as the saturated sum of the two parts.

.. list-table::
   :header-rows: 1
   :widths: 9 20 13 9 9 40

   * - Address
     - Name
     - Domain
     - Clear bit
     - Mask bit
     - Counts
   * - 0x10
     - ``FRAMES``
     - core
     - 0
     -
     - frames formed, including a frame that a reset of the frame buffer discards while it is written
   * - 0x11
     - ``TRIGGERS``
     - core
     - 1
     -
     - triggers that entered the order queue
   * - 0x12
     - ``NO_SLOT``
     - core
     - 2
     - 0
     - triggers without a slot
   * - 0x13
     - ``MISSING``
     - core
     - 3
     - 1
     - lanes flagged missing
   * - 0x14
     - ``LATE``
     - core
     - 4
     - 2
     - fragments dropped as late, closed ones included
   * - 0x15
     - ``MISMATCHED``
     - core
     - 5
     - 3
     - fragments dropped as mismatched
   * - 0x16
     - ``UNSLOTTED``
     - core
     - 6
     - 4
     - fragments of triggers without a slot
   * - 0x17
     - ``TRUNCATED``
     - core
     - 7
     - 5
     - truncated fragments
   * - 0x18
     - ``ABORTED``
     - core
     - 8
     - 6
     - fragments abandoned by a lane disable or a bunch reset
   * - 0x19
     - ``FRAME_TRUNCATED``
     - core
     - 9
     - 7
     - frames with regions left out
   * - 0x1A
     - ``TRIGGER_LOST``
     - core and bunch
     - 10
     - 8
     - triggers lost
   * - 0x1B to 0x1E
     - ``LANE_ERRORS``
     - bunch
     - 11 to 14
     - 9 to 12
     - symbol errors of lane 0 to 3
   * - 0x1F
     - ``OUT_ABORTED``
     - bunch
     - 15
     - 13
     - frames cut short on the output link. A frame cut by a bunch reset is not counted.

``status`` is high while any counter from 0x12 to 0x1F whose mask bit is set is non-zero. It is registered on ``ring_clk`` behind a two-stage synchronizer, so it follows a counter by about three ring cycles. Clearing the counters or their mask bits takes it low again. ``FRAMES`` and ``TRIGGERS`` never drive it.

Writes while traffic runs
-------------------------

Every register may be written while the lanes and triggers run. The table gives what such a write does, and the Interface document (Configuration changes and Resets) gives the full rules.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Field
     - Effect
   * - ``LANE_ENABLE`` bit cleared
     - At once. A fragment in reception is abandoned and counted in ``ABORTED``, and for every outstanding trigger without a complete fragment from the lane the lane is flagged missing.
   * - ``LANE_ENABLE`` bit set
     - The lane searches for alignment and accepts the next fragment header after lock. Triggers sampled after the change include the lane.
   * - ``CORE_RESET`` set
     - The core data path and every FIFO between the domains are reset. A frame on the output link is cut and counted in ``OUT_ABORTED``, the triggers in the order queue and the fragments in the slots are discarded without frames, and the triggers in the trigger FIFO are counted in ``TRIGGER_LOST``.
   * - ``BUNCH_RESET`` set
     - The bunch data path and every FIFO between the domains are reset. Fragments being parsed are abandoned and counted in ``ABORTED``, the triggers in the trigger FIFO are counted in ``TRIGGER_LOST``, and the output link sends idle symbols.
   * - ``CORE_RESET`` or ``BUNCH_RESET`` cleared
     - The reset ends 20 ring cycles after the fall of ``ring_sel`` at the end of the clearing access, plus two to three cycles of the domain's clock. Triggers and lane words are accepted from one to three bunch cycles after those 20 ring cycles after a core reset and from two to three after a bunch reset (Interface, Resets). Lane words before then are dropped, and triggers sampled before then take an ID and are counted in ``TRIGGER_LOST``.
   * - ``TOT_THRESHOLD``
     - From the next fragment header parsed.
   * - ``TIMEOUT``
     - At once, for every outstanding trigger, so a lower value can time out waiting triggers at once.
   * - ``STATUS_MASK``
     - At once.
   * - ``BIST_CONTROL.START`` set
     - Refused unless both soft resets are set: ``DONE`` and ``REFUSED`` are set and no memory is touched. ``START`` must be written to 0 before a new start.
   * - ``COUNTER_CLEAR``
     - Clears the counters whose bits are set. An event in the cycle of the clear is lost.

Sequences
---------

Start-up
~~~~~~~~

1. Hold ``rst_n`` low for at least 1 us with all three clocks running, then release it.
2. Read ``CHIP_INFO`` and check the version for 0x01, ``SLOTS`` for 16 and ``chip_id`` against the straps. In the returned word that is ``80_0110_000n`` under the mask ``FF_FF1F_0007``, which leaves out ``METAL_REV`` and the unused bits. Report ``METAL_REV`` with the result. A compare of the whole word would reject every metal revision of the chip. The read also checks the ring, since the access after it returns the read's own command and address.
3. Write only the registers whose reset values do not suit. After ``rst_n`` every lane is enabled, the ToT threshold is 0, the timeout is 16.0 us and every error counter drives ``status``.
4. Write ``COUNTER_CLEAR`` with ``0xFFFF`` if the counters should start from zero after the set-up.

Soft reset of a domain
~~~~~~~~~~~~~~~~~~~~~~

1. Write ``CONTROL`` with the domain's reset bit set and the lane enables wanted (``41_0000_010F`` for the core domain, ``41_0000_020F`` for the bunch domain).
2. Write ``CONTROL`` with the bit clear (``41_0000_000F``).
3. Wait 20 ring cycles after ``ring_sel`` falls at the end of the clearing access, and then three bunch cycles, before sending triggers or fragments.

Memory self-test
~~~~~~~~~~~~~~~~

1. Write ``CONTROL`` = ``41_0000_0300``: every lane disabled, both soft resets set.
2. Write ``BIST_CONTROL`` = ``45_0000_0001``.
3. Read ``BIST_STATUS`` (``86_0000_0000``) until ``DONE`` is set. A full test takes about 110 us (1,100 ring cycles) from the start to ``DONE``.
4. Evaluate the result from the table below.
5. Write ``BIST_CONTROL`` = ``45_0000_0000``, which clears ``BIST_STATUS``, then ``CONTROL`` = ``41_0000_000F`` to release the resets and enable the lanes.

The test runs March C- on every memory's write port, and then checks the frame buffer's read port on ``bunch_clk``. The memories are tested in two groups, and the ``FAIL`` bits of the first group are set when that group ends, before ``DONE``. Both soft resets are kept set until ``DONE``. The test does not look at them after its start, and a data path released during the test would share the memories with it. Writing ``START`` = 0 stops a test at any time. The memories' contents are undefined afterwards, which the soft reset makes harmless.

.. list-table:: Self-test results
   :header-rows: 1

   * - ``BIST_STATUS``
     - Meaning
   * - ``0x00000000``
     - running, or ``START`` is 0
   * - ``0x00000003``
     - done, every memory passed
   * - ``0x00000005``
     - done, start refused because a soft reset was clear
   * - ``DONE`` set, ``PASS`` clear
     - done, with the ``FAIL`` bits naming the failing memories

.. list-table:: FAIL bits
   :header-rows: 1

   * - ``BIST_STATUS`` bit
     - ``FAIL`` bit
     - Memory
     - Group
   * - 4
     - 0
     - ``u_queue0_bank0``, lane 0 bank 0
     - first
   * - 5
     - 1
     - ``u_queue0_bank1``, lane 0 bank 1
     - second
   * - 6
     - 2
     - ``u_queue1_bank0``, lane 1 bank 0
     - first
   * - 7
     - 3
     - ``u_queue1_bank1``, lane 1 bank 1
     - second
   * - 8
     - 4
     - ``u_queue2_bank0``, lane 2 bank 0
     - first
   * - 9
     - 5
     - ``u_queue2_bank1``, lane 2 bank 1
     - second
   * - 10
     - 6
     - ``u_queue3_bank0``, lane 3 bank 0
     - first
   * - 11
     - 7
     - ``u_queue3_bank1``, lane 3 bank 1
     - second
   * - 12
     - 8
     - ``u_merge_bank0``
     - first
   * - 13
     - 9
     - ``u_merge_bank1``
     - first
   * - 14
     - 10
     - ``u_out_buffer``, frame buffer, both ports
     - second
