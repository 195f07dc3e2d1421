Integration
===========

gravina-pda sits between the four pixel readout chips of a tracker module and the module's output link. It takes one 4-bit lane from each readout chip and the trigger on ``bunch_clk``, sends one frame per trigger on a 12-bit double data rate output with the forwarded clock ``out_clk``, and is configured through the register ring on ``ring_clk``. This document gives what the module board and its firmware must provide. The pins and their behaviour are specified in the Interface document, the pad positions are in the Pad list and the registers in the Register map.

Supplies, power-up and reset
----------------------------

The core runs from VDD and VSS at 1.2 V, and the pads from IOVDD and IOVSS at 3.3 V. Timing is closed at the slow corner (1.08 V and 3.0 V, 125 C) and the fast corner (1.32 V and 3.6 V, -40 C). Six VDD and six VSS pads feed the core grid, one pair or more on every edge, and five IOVDD and five IOVSS pads feed the pad ring. All of them must be bonded, because the IR drop was analysed with the core fed from the twelve core supply pads only.

``rst_n`` must be held low while the supplies come up and for at least 1 us (10 ring cycles) after all three clocks run. It is asserted asynchronously and released through a two-stage synchronizer in each domain. ``test_mode`` and ``scan_en`` are held low in operation, and ``chip_id[2:0]`` is strapped on the board.

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Minimum length
     - After it ends
   * - ``rst_n`` low
     - 1 us, with all three clocks running
     - Triggers are accepted from the seventh rising edge of ``bunch_clk`` after ``rst_n`` rises and lane words from the eighth. The trigger source must send no trigger at the first and second edge, which the chip ignores (Interface, Resets). Every register holds its reset value.
   * - ``CORE_RESET``, ``BUNCH_RESET``
     - one ring access with the bit set, then one with it clear. The reset lasts at least 16 ring cycles after the clearing access.
     - The reset ends 20 ring cycles after ``ring_sel`` falls on the clearing access, plus two to three cycles of the domain's clock. Registers and counters are kept.

After ``rst_n`` or a bunch reset each lane searches for alignment and locks at the end of the fourth idle word in a row (32 bunch cycles), so the readout chips must send idle words before their first fragment header. Resets are specified in the Interface document (Resets).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Period
     - Use
   * - ``core_clk``
     - 135 MHz
     - 7.407 ns
     - decoders, slots, aligner, merger, encoder, memory self-test
   * - ``bunch_clk``
     - 40 MHz
     - 25.0 ns
     - lane and trigger capture, output link, ``out_clk``
   * - ``ring_clk``
     - 10 MHz
     - 100.0 ns
     - register ring and ``status``

The three clocks are asynchronous to each other, and every crossing between them passes a synchronizer, so no phase or frequency relation is required. ``ring_clk`` runs continuously, because ``status`` and the end of a soft reset are timed by its cycles. Timing is closed at the periods above with a 50% duty cycle and a 0.5 ns input transition on each clock. ``out_data`` changes on both edges of ``bunch_clk``, so a duty cycle away from 50% takes directly from the output link's setup margin. The core clock also sets the chip's throughput, since each trigger at full load takes about 80 of the 135 core cycles of a microsecond (Specification, Rates). ``out_clk`` is ``bunch_clk`` forwarded through a flip-flop, multiplexer and pad built like a data bit.

Board timing
------------

The budgets below count at the chip's pins from the edge of the named clock at its pad. Inputs other than the clocks are timed with a 1.0 ns transition. The board loads are the ones that the constraints and the sign-off assume.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Pins
     - Reference
     - Requirement
   * - ``lane0_data`` to ``lane3_data``, ``trigger``
     - rising ``bunch_clk``
     - change only between 2 ns and 13 ns after each rising edge (13 ns input delay, 2 ns hold)
   * - ``ring_in``, ``ring_sel``
     - rising ``ring_clk``
     - arrive at most 45 ns after the rising edge and change no earlier than the edge, so the master drives them from the rising edge and not from the falling one
   * - ``ring_out``
     - rising ``ring_clk``
     - valid at most 55 ns after the rising edge (45 ns output delay) into 5 pF
   * - ``out_data[11:0]``, ``out_clk``
     - both edges of ``out_clk``
     - 10 pF each. The data change between 2.05 ns and 6.75 ns after each edge at the pins, which gives the receiver 5 ns setup and 2 ns hold with the constraints' uncertainty included
   * - ``status``
     - none
     - asynchronous, registered on ``ring_clk`` inside, 5 pF
   * - ``rst_n``
     - none
     - asynchronous
   * - ``chip_id[2:0]``, ``test_mode``
     - none
     - static while the clocks run

The routed layout of run r65 meets the output budget with 0.204 ns of setup at the slow corner and 0.090 ns of hold at the fast corner. These margins are all that is left for skew between the ``out_clk`` and ``out_data`` traces and for a receiver that needs more than 5 ns setup and 2 ns hold, so the traces must be matched in length.

On the same layout, the hand-off timing models (Hand-off views) give ``ring_out`` 3.0 ns (fast corner) to 8.6 ns (slow corner) after the rising edge of ``ring_clk`` at its pin, and a ``ring_in`` hold requirement of -0.40 ns (fast) to -1.07 ns (slow). Chips chained from ``ring_out`` to ``ring_in`` therefore meet the next chip's 45 ns input delay with over 36 ns left for the trace, and tolerate up to about 3 ns of ``ring_clk`` skew between neighbours.

Output link receiver
--------------------

The link sends one 24-bit symbol per bunch cycle. Bits 23:12 are driven after the rising edge of ``out_clk`` and bits 11:0 after its falling edge, so the receiver captures the first half on the falling edge and the second half on the next rising edge. The rising edge of ``out_clk`` therefore marks the symbol boundary, and the receiver needs no symbol alignment of its own.

A frame is a run of 32-bit words sent without gaps, most significant bit first, packed into symbols from a symbol boundary on. A frame of ``n`` words takes ``ceil(32 * n / 24)`` symbols, and the last symbol is filled with zeros. Word 1 gives the length (bits 31:23) and the CRC word closes the frame. The format, the flags and the CRC are specified in the Interface document (Frames).

Idle and frame start
~~~~~~~~~~~~~~~~~~~~

Between frames the link sends the idle symbol ``0x3C33C3``, whose two halves are equal, so ``out_data`` holds still between frames while ``out_clk`` runs on. A frame starts with a symbol that begins with ``0xF5``, which the idle symbol never does, so the receiver starts a frame on the first symbol whose bits 23:16 are ``0xF5`` and takes the length from word 1. After the last symbol of a frame it looks for the next such symbol again. While the bunch domain is in reset the link sends idle symbols, and after any reset it starts with the next complete frame.

Cut frames
~~~~~~~~~~

A core soft reset while a frame is on the link cuts it. Words 0 and 1 stay as sent, every later word, the CRC word included, is sent as ``0xFFFFFFFF``, and the link then idles. A valid CRC word has zeros in bits 31:16, so the receiver can tell a cut frame from a good one by its last word and must discard it. Cut frames are counted in ``OUT_ABORTED``. A frame whose first symbol was not yet sent at the reset is dropped without a trace on the link.

A bunch soft reset while a frame is on the link also cuts it, and the link sends idle symbols from then on. The minimum bunch reset (about 304 bunch cycles) is shorter than the longest frame (342 symbols), so a receiver that kept counting the cut frame's length could take the start of the next frame into it. The module controller issues every soft reset through the ring, so the receiver must drop the frame in progress when its controller resets the bunch domain, and search for the next ``0xF5`` symbol from there. A frame cut by a bunch reset is not counted in ``OUT_ABORTED``.

Configuration
-------------

The module controller is the ring master. It drives ``ring_sel`` and ``ring_in`` from the rising edge of ``ring_clk`` and reads ``ring_out`` before each shifting edge. An access is 40 ring cycles per chip with ``ring_sel`` high, followed by at least 16 cycles with ``ring_sel`` low, and a read returns its value in the access after it. After ``rst_n`` every lane is enabled, the ToT threshold is 0 and the timeout is 16.0 us, so the chip runs without any write. The Register map gives the access words and sequences.

At start-up the controller reads ``CHIP_INFO`` and checks the version for ``0x01``, ``SLOTS`` for 16 and ``chip_id`` against the board's straps, which is ``80_0110_000n`` under the mask ``FF_FF1F_0007`` in the returned word (Register map, section Start-up). It reads ``METAL_REV`` in bits 23:21 and reports it, but leaves it out of the compare, so that a part changed in its metal layers alone is accepted as well. The chip reads ``METAL_REV`` 0 and ``CHIP_INFO`` ``0x0110000n``. Earlier parts with the same pins are listed in the section Earlier parts below.

``status`` is high while an error counter whose ``STATUS_MASK`` bit is set is non-zero, and the controller samples it asynchronously. It goes low when those counters are cleared through ``COUNTER_CLEAR`` or masked.

Memory self-test
----------------

The self-test checks all eleven memories through the ring with the data path held in both soft resets. It runs March C- at 135 MHz on every memory's write port in two groups, then checks the frame buffer's read port on ``bunch_clk``, and takes about 110 us. ``BIST_STATUS`` then shows ``DONE`` and either ``PASS`` or one ``FAIL`` bit per failing memory. The sequence and the ``FAIL`` bits are in the Register map (Memory self-test). The self-test is the chip's heaviest load on the core supply.

Scan
----

The chip has full scan with twelve chains, each within one clock domain, so no lockup latches are needed. With ``test_mode`` high the scan inputs are the pins of lanes 0 to 2 and the scan outputs are ``out_data[11:0]``, ``out_clk`` is held low, and ``rst_n`` drives every asynchronous reset directly, so it is held high while shifting and capturing.

.. list-table:: Test modes
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - shift
     - 1
     - 1
     - all three pad clocks at 20 MHz (50 ns) with the same edges
   * - capture
     - 1
     - 0
     - the functional periods

In shift the tester drives every input 5 to 10 ns after the rising clock edge and strobes every output 10 ns before the next rising edge. The ring pins are not used. In capture the outputs are strobed in the next shift cycle, at least 40 ns after the capture edge.

.. list-table:: Scan chains of run r65
   :header-rows: 1

   * - Chain
     - Clock
     - Scan input
     - Scan output
     - Flip-flops
   * - 0
     - ``core_clk``
     - ``lane0_data[0]``
     - ``out_data[0]``
     - 990
   * - 1
     - ``core_clk``
     - ``lane0_data[1]``
     - ``out_data[1]``
     - 945
   * - 2
     - ``core_clk``
     - ``lane0_data[2]``
     - ``out_data[2]``
     - 945
   * - 3
     - ``core_clk``
     - ``lane0_data[3]``
     - ``out_data[3]``
     - 945
   * - 4
     - ``core_clk``
     - ``lane1_data[0]``
     - ``out_data[4]``
     - 945
   * - 5
     - ``core_clk``
     - ``lane1_data[1]``
     - ``out_data[5]``
     - 945
   * - 6
     - ``core_clk``
     - ``lane1_data[2]``
     - ``out_data[6]``
     - 947
   * - 7
     - ``core_clk``
     - ``lane1_data[3]``
     - ``out_data[7]``
     - 945
   * - 8
     - ``core_clk``
     - ``lane2_data[0]``
     - ``out_data[8]``
     - 941
   * - 9
     - ``bunch_clk``, falling-edge flip-flops first
     - ``lane2_data[1]``
     - ``out_data[9]``
     - 1,165
   * - 10
     - ``bunch_clk``, falling-edge flip-flops first
     - ``lane2_data[2]``
     - ``out_data[10]``
     - 1,167
   * - 11
     - ``ring_clk``
     - ``lane2_data[3]``
     - ``out_data[11]``
     - 155

The chains hold 11,035 flip-flops. They are stitched by location, so their lengths are those of the layout while the pins stay. The falling-edge flip-flops of the output stage are positions 1 to 10 of chain 9 and 1 to 3 of chain 10. The longest chain sets the shift length, 1,167 cycles or 58.4 us at 20 MHz. The 105 spare flip-flops stand in no chain. Shifting is checked by simulation of the routed netlist (``make check-scan-shift``). No test patterns have been generated, and patterns are chosen by ``METAL_REV``, which the tester reads through the ring with ``test_mode`` low before the scan test (Specification, section Metal revision).

The observation register ``select_enable_observed`` is flip-flop 205 of chain 10 in run r65. It captures the output select gate's enable in a capture cycle on ``bunch_clk`` and reaches ``out_data[10]`` after 962 more shift cycles (Specification, section Test). ``make check-scan-capture`` loads all chains with the enable set open and closed, pulses one capture and reads the register back. The branch of the enable into the gate, the select delay and the output multiplexers' select inputs are still not observed by scan, so the production test keeps a functional pattern on the output link: with ``test_mode`` low, the lanes disabled through the ring and one trigger, the chip sends a frame of three words, and the first symbol's rising-edge half must begin with ``0xF5`` on ``out_data[11:4]``.

Power and IR drop
-----------------

The figures below come from the routed layout of run r65 at the slow corner (1.08 V, 125 C), with the parasitics of the sign-off and the activity of the chip testbench (``make power`` and the sign-off's IR drop). They cover the core supply. The pads run from IOVDD and are reported in the Power document.

.. list-table:: Power and IR drop of run r65
   :header-rows: 1

   * - Workload
     - Figure
     - Target
   * - full load, standard cells
     - 8.435 mW
     -
   * - full load, core (standard cells and memories)
     - 12.050 mW
     -
   * - idle, standard cells
     - 1.193 mW, 14.1% of full load
     - at most 15%
   * - partial load, core
     - 4.462 mW, 37.0% of full load
     - at most 40%
   * - memory self-test, core, heaviest fifth (915,261 to 937,301 ns)
     - 39.952 mW
     -
   * - static IR drop on VDD and VSS, self-test's heaviest fifth
     - 0.339% and 0.259%
     - at most 1.6%

Limits and open items
---------------------

The chip tolerates a front-end latency of 14 us at full load with triggers at 1 MHz, and holds up to 16 triggers with slots and 32 in order. A trigger's timeout is at most 4,095 x 8 core cycles (242.7 us). A frame holds at most 253 body words, and regions beyond that are left out and flagged. These limits and their effects on the frames are specified in the Interface document (Slots, trigger latency and the timeout, and Frames).

The following items are open on run r65:

* The trigger latency of 16 us at 16 slots that the module asks for is not met. At 16 us of front-end latency, 40 triggers at 1 MHz and full load give 4 ``no_slot`` frames and 16 missing lane fragments, while 14 us holds (``make check-trigger-latency``). A slot is held about 2 us beyond the front-end latency, so 16 us needs 18 slots. The item is listed in ``signoff/pending``, and the whole sign-off ends in ``VERDICT OPEN``.
* The cells are about 1.8 times the planned count, so the die is 2,857.68 um square against the planned 2,410 to 2,480 um.
* The equivalence of the final netlist with the RTL settles 10 of 35,383 compare points by 20,000 random cycles, not by proof.
* The testbench does not inject memory faults, so the ``FAIL`` bits have only been seen clear. ``TIMEOUT`` values of 0 and above 1,000, ring accesses closer than 16 ring cycles and test mode are not simulated by the chip testbench.
* Some mutants of the design survive the testbench because no pin shows them (Verification, Mutants and coverage).
* The kit's extra DRC rules are left out of the sign-off command for a die of this size, so run r65 did not judge them. ``make drc-extra`` runs them alone, in about five hours.
* The kit's DRC deck, as the sign-off command runs it, does not report the TopMetal2 rule TM2.bR between two lines wider than 5 um, so the project's TopMetal2 space check judges that rule (Verification, Project checks). Run r65 keeps it. The GDS of earlier parts has the core ring's lines 4 um apart, which breaks it along the ring's south and north sides.

Earlier parts
-------------

Earlier parts of gravina-pda have the same pins, pad ring, register map and ring protocol. A controller or tester that meets one tells it by the values below. The start-up check above accepts every one of them, since it leaves ``METAL_REV`` out of the compare.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - ``core_clk``
     - ``TIMEOUT`` reset
     - ``CHIP_INFO``
     - Chains 9 and 10
   * - 1.0
     - 7193a38
     - 115 MHz
     - 230
     - ``0x0110000n``
     - 1,164 and 1,167
   * - 1.1
     - f9ab86a
     - 115 MHz
     - 230
     - ``0x0110000n``
     - 1,164 and 1,168
   * - 2.0
     - faa1132
     - 135 MHz
     - 270
     - ``0x0110000n``
     - 1,175 and 1,157
   * - 2.1
     - a34c587
     - 135 MHz
     - 270
     - ``0x0130000n`` (``METAL_REV`` 1)
     - 1,175 and 1,157

Release 2.1 is release 2.0 changed in its metal layers alone, and its ring chain captures 1 in ``CHIP_INFO`` bit 21, so the scan patterns of a part must match its ``METAL_REV``. This chip reads the same ``CHIP_INFO`` as release 2.0, and the flush length of chains 9 and 10 tells the two apart. Release 1.0 has no observation register. On releases 1.0 and 1.1 a ``TIMEOUT`` of 230 gives 16.0 us, and software written for them must not write 230 on a part at 135 MHz, where it gives 13.63 us. Releases 1.0 to 2.1 can count an event that meets the start of a soft reset in neither or both of its counters, so ``TRIGGERS`` and ``TRIGGER_LOST`` need not add up to the triggers sent, and they count a header whose lookup meets its lane's disable in ``MISMATCHED``.
