Bayreuth-TMCC interface
=======================

``tmcc_top`` has a symbol input from the front end on the west edge, the TMCC stream and the
emergency flag towards the host on the east edge, and the AHB-Lite slave, scan, clocks and resets on
the south edge. This document gives what is seen at these ports and registers. The decoding itself
is given in doc/specification.rst.

Ports
-----

.. table:: Ports

   ===================  =====  ======  ========  ====================================================
   port                 dir    width   clock     function
   ===================  =====  ======  ========  ====================================================
   ``clk``              in     1                 core clock, 100 MHz
   ``rst_n``            in     1                 core reset, active low, synchronised inside
   ``hclk``             in     1                 fabric clock, 50 MHz
   ``hresetn``          in     1       hclk      fabric reset, active low, released on ``hclk``
   ``sym_valid``        in     1       clk       symbol strobe, high in at most one of two cycles
   ``sym_i``            in     10      clk       in-phase sample, two's complement
   ``sym_q``            in     10      clk       quadrature sample, two's complement
   ``tmcc_valid``       out    1       clk       stream word valid
   ``tmcc_ready``       in     1       clk       host takes the word
   ``tmcc_data``        out    32      clk       stream word, TMCC bits most significant first
   ``tmcc_last``        out    1       clk       last word of a packet
   ``tmcc_error``       out    1       clk       with ``tmcc_last``: discard this packet
   ``ews_flag``         out    1       clk       emergency start flag
   ``hsel``             in     1       hclk      AHB-Lite slave select
   ``haddr``            in     12      hclk      byte address
   ``htrans``           in     2       hclk      transfer type
   ``hwrite``           in     1       hclk      write
   ``hsize``            in     3       hclk      transfer size
   ``hburst``           in     3       hclk      burst type, not used
   ``hprot``            in     4       hclk      protection, not used
   ``hwdata``           in     32      hclk      write data
   ``hready``           in     1       hclk      bus ready
   ``hreadyout``        out    1       hclk      always high
   ``hresp``            out    1       hclk      always low (OKAY)
   ``hrdata``           out    32      hclk      read data
   ``irq``              out    1       hclk      interrupt, high while an enabled status bit is set
   ``scan_en``          in     1                 scan shift enable, 0 in functional mode
   ``test_mode``        in     1                 test mode, 0 in functional mode
   ``scan_in``          in     9                 scan chain inputs (8 on ``clk``, bit 8 on ``hclk``)
   ``scan_out``         out    9                 scan chain outputs
   ===================  =====  ======  ========  ====================================================

``scan_en`` and ``test_mode`` must be 0 in functional mode.

Symbol input
------------

A symbol is taken in each cycle of ``clk`` in which ``sym_valid`` is high and the core is out of
reset. ``sym_valid`` must not be high in two consecutive cycles. There is no back-pressure. Symbols
that arrive while the core is in reset are lost.

TMCC stream
-----------

Each correctly or incorrectly decoded codeword gives one packet of 380 words. A word is transferred in
a cycle in which ``tmcc_valid`` and ``tmcc_ready`` are both high. While ``tmcc_valid`` is high and
``tmcc_ready`` low, the word and its flags do not change. While ``tmcc_valid`` is low,
``tmcc_data``, ``tmcc_last`` and ``tmcc_error`` are 0. Bit 31 of word ``k`` is TMCC bit ``32 k``.
Word 379 holds TMCC bits 12,128 to 12,149 in bits 31 to 10 and zeros in bits 9 to 0, with
``tmcc_last`` high.

``tmcc_error`` is high only together with ``tmcc_last``. It is high on word 379 of a codeword whose
BCH decoding failed, and on the closing word of a cut packet. A packet is cut when the symbol buffer
is at or above its high-water mark while the packet is being read out. The word on offer stays until
it is taken, and one closing word follows with data 0 and ``tmcc_last`` and ``tmcc_error`` high. A cut
while the closing word of an earlier cut is still on offer gives no closing word of its own, since
no word of that packet has been offered. The host discards every packet whose last word has
``tmcc_error`` high. The next packet always starts with word
0 of a new codeword.

A core reset drops ``tmcc_valid`` at a clock edge, two cycles after ``rst_n`` falls. A word accepted
before then is whole. The packet that was open is lost without a closing word, and STREAM_ABORTED
tells the host to discard what it has of that packet.

Emergency flag
--------------

``ews_flag`` is the emergency bit (TMCC bit ``EWS_POSITION``, corrected) of the last codeword whose
BCH decoding succeeded. It is updated when the BCH decoding ends, before the readout, and does not
wait for the host. A failed codeword leaves it unchanged. It is 0 after a core reset.

AHB-Lite slave
--------------

The slave has no wait states and never signals an error. ``hreadyout`` is always high and ``hresp``
always OKAY, whatever the transfer's size, address or direction. A transfer is taken in a cycle in
which ``hsel``, ``hready`` and ``htrans[1]`` are high (NONSEQ or SEQ), and IDLE and BUSY transfers
are ignored. ``hburst`` and ``hprot`` are not used, so a burst acts as a sequence of single transfers.
The register is selected by ``haddr[11:2]``, decoded on all ten bits, so no register appears at a
second address. Reads of unmapped addresses return 0, and writes to them are ignored. Fields not
listed read 0. Reads have no side effects. ``hrdata`` is 0 outside the data phase of a read.

A write takes effect at the rising edge of ``hclk`` that ends its data phase. Word transfers at addresses that are a multiple of four are the
normal case, and other sizes and addresses are given below.

.. table:: Registers

   =======  ====================  ======  ============  ===========================================
   offset   name                  access  reset         fields
   =======  ====================  ======  ============  ===========================================
   0x000    ``ID``                RO      0x544D4301    identification
   0x004    ``COMMIT``            WO      0             bit 0: write 1 to commit the configuration
   0x008    ``STATUS``            RO      0x00000003    see below
   0x00C    ``IRQ_STATUS``        W1C     0             see below
   0x010    ``IRQ_ENABLE``        RW      0             bits 7 to 0, one for each IRQ_STATUS bit
   0x020    ``SYNC_WORD``         RW      0x072D957B    sync sequence, bit 31 first
   0x024    ``SLOT_LENGTH``       RW      9276          bits 15 to 0, symbols a slot, even, >= 128
   0x028    ``SLOT_COUNT``        RW      120           bits 7 to 0, slots a frame, >= 1
   0x02C    ``PILOT_FIELD``       RW      0x00200020    bits 15 to 0 offset, bits 31 to 16 length
   0x030    ``TMCC_FIELD``        RW      0x01220040    bits 15 to 0 offset, bits 31 to 16 length
   0x034    ``THRESHOLD``         RW      6144          bits 15 to 0, detection threshold
   0x038    ``LLR_SCALE``         RW      12            bits 7 to 0
   0x03C    ``MAX_ITERATIONS``    RW      20            bits 4 to 0
   0x040    ``EWS_POSITION``      RW      26            bits 13 to 0, TMCC bit index, below 12,150
   0x050    ``DECODE_RESULT``     RO      0             see below
   0x054    ``DECODE_CYCLES``     RO      0             bits 19 to 0, cycles of the last decode
   0x058    ``STALL_CYCLES``      RO      0             bits 19 to 0, stall cycles of the last decode
   0x05C    ``BCH_CYCLES``        RO      0             bits 15 to 0, BCH decoding time of the last codeword
   0x060    ``CODEWORD_COUNT``    RO      0             bits 15 to 0, codewords decoded since core reset
   =======  ====================  ======  ============  ===========================================

.. table:: STATUS

   ======  ====================  ==================================================================================================
   bits    name                  meaning
   ======  ====================  ==================================================================================================
   0       ``CORE_IN_RESET``     the core is in reset, or no snapshot has arrived since its reset
   1       ``COMMIT_BUSY``       a commit, or the load after a reset, waits for the core
   2       ``LOCKED``            the receiver is locked
   3       ``EWS_FLAG``          copy of ``ews_flag``
   7:4     ``HYPOTHESIS``        frequency hypothesis of the last lock, within 1.25 steps of the offset (specification, Correlator)
   17:8    ``BUFFER_LEVEL``      words in the symbol buffer
   18      ``DECODING``          the LDPC decoder is running
   ======  ====================  ==================================================================================================

.. table:: IRQ_STATUS

   ===  ====================  ==================================================================
   bit  name                  set when
   ===  ====================  ==================================================================
   0    ``CODEWORD_DONE``     the BCH decoding of a codeword ended
   1    ``EWS_RISE``          ``ews_flag`` rose
   2    ``BCH_FAIL``          the BCH decoding of a codeword failed
   3    ``LOCK_ACQUIRED``     the receiver locked
   4    ``LOCK_LOST``         the receiver lost lock
   5    ``BUFFER_OVERFLOW``   the symbol buffer was full and a codeword was dropped
   6    ``STREAM_OVERRUN``    a packet was cut at the buffer's high-water mark
   7    ``STREAM_ABORTED``    a core reset struck while a packet was open
   ===  ====================  ==================================================================

.. table:: DECODE_RESULT

   ======  ====================  ===============================================================
   bits    name                  meaning
   ======  ====================  ===============================================================
   4:0     ``ITERATIONS``        LDPC iterations run
   5       ``CONVERGED``         the last iteration was clean
   6       ``BCH_SUCCESS``       the BCH decoding succeeded
   11:8    ``BCH_ERRORS``        bits corrected by the BCH decoder (0 on failure)
   12      ``EWS_BIT``           corrected emergency bit of the codeword (uncorrected on failure)
   ======  ====================  ===============================================================

``irq`` is high while ``IRQ_STATUS & IRQ_ENABLE`` is not zero. A write of 1 to an ``IRQ_STATUS`` bit
clears it, unless an event sets it in the same cycle, in which case it stays set.

``DECODE_RESULT``, ``DECODE_CYCLES``, ``STALL_CYCLES``, ``BCH_CYCLES`` and ``CODEWORD_COUNT`` change
together, with the ``CODEWORD_DONE`` event. A core reset leaves them at their values until that
event, and the first codeword after it sets ``CODEWORD_COUNT`` to 1. ``STATUS`` bits 2 to 18 follow
the core within about ten ``hclk`` cycles.

``BCH_CYCLES`` counts from the edge that starts the BCH decoder to the edge that ends its decoding,
as the specification gives under BCH decoder, Decoding time. ``DECODE_CYCLES`` counts in the same way
from the edge that samples the LDPC decoder's ``start`` to the edge that raises its ``done``, both
edges counted. It equals 13,178 times ``ITERATIONS`` plus ``STALL_CYCLES`` plus 1, since an iteration
without stalls takes 13,178 cycles.

Transfer sizes and addresses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``hsize`` and ``haddr[1:0]`` select the byte lanes of a write. Byte lane ``n`` is ``hwdata`` bits
``8n+7`` to ``8n`` and holds register bits ``8n+7`` to ``8n``.

.. table:: Byte lanes of a write

   ======================  ==============  =================================================
   ``hsize``               ``haddr[1:0]``  lanes written
   ======================  ==============  =================================================
   0 (byte)                0 to 3          lane ``haddr[1:0]``
   1 (halfword)            0 or 1          lanes 0 and 1
   1 (halfword)            2 or 3          lanes 2 and 3
   2 (word), 3 to 7        any             lanes 0 to 3
   ======================  ==============  =================================================

A halfword at an odd address and a word at an address that is not a multiple of four, which
AHB-Lite does not allow, therefore act as the aligned transfer that contains the address, and a
transfer wider than the bus acts as a word. A write updates the register bits in the selected lanes
from the same bits of ``hwdata`` and keeps the others. Bits above a field's width are dropped, so a
byte write of 0xFF to ``MAX_ITERATIONS`` stores 0x1F.

.. table:: Writes by register

   ================================  ==========================================================
   register                          a write with lanes selected as above
   ================================  ==========================================================
   configuration (0x020 to 0x040)    each selected lane that holds field bits is written, and
                                     the other lanes are kept
   ``COMMIT``                        commits when lane 0 is selected and ``hwdata`` bit 0 is 1
                                     (a byte at 0x004, a halfword at 0x004 or 0x005, a word at 0x004 to 0x007)
   ``IRQ_STATUS``                    with lane 0 selected, clears the bits where ``hwdata[7:0]``
                                     is 1, and without lane 0 does nothing
   ``IRQ_ENABLE``                    with lane 0 selected, takes ``hwdata[7:0]``, and without
                                     lane 0 does nothing
   every RO register                 ignored
   unmapped                          ignored
   ================================  ==========================================================

A read returns the whole word of the register at ``haddr[11:2]`` on ``hrdata`` for every size and
every ``haddr[1:0]``, and the master takes the lanes that it asked for. A byte read of 0x001 therefore
returns 0x544D4301, of which the master takes 0x43 from bits 15 to 8. ``COMMIT`` reads 0.

Configuration
-------------

Writes to the configuration registers (0x020 to 0x040) take no effect until a commit. A write of 1 to
``COMMIT`` bit 0 copies all of them into the holding set and sets ``COMMIT_BUSY``. The core loads the
holding set at its next frame boundary, or at once while it is not locked, and ``COMMIT_BUSY`` then
clears. A commit while ``COMMIT_BUSY`` is set is ignored. The holding set has no reset, and it
changes only while the core cannot load it, so the core always loads a stable set.
The load that follows either reset keeps ``COMMIT_BUSY`` set from the reset until the core has taken
it, so after a fabric reset with the core locked, ``STATUS`` reads 0x3 until the first status
snapshot has arrived. It then shows ``COMMIT_BUSY`` and ``LOCKED`` with the core's other fields (0x46
with hypothesis 4 and an empty buffer) until the next frame boundary. A load while not locked
restarts the frame search. A load at a frame boundary takes effect from the next symbol, which is index 0 of the next
frame's first slot at the loaded ``SLOT_LENGTH``, so the slot map of a stream may change from one
frame to the next while the core stays locked. The new frame must start right after the boundary at
the new length, and a stream that keeps the old length loses the lock. ``MAX_ITERATIONS`` and ``EWS_POSITION`` reach a codeword with its first symbol, so a change
never reaches a codeword that has already started to arrive.

The commit reaches the core through a synchroniser from ``hclk``, so a commit near a frame boundary
can be loaded at that boundary or at the next one. Counted from the ``clk`` edge at which the symbol
port takes the boundary symbol (the last symbol of slot ``SLOT_COUNT - 1``), a commit whose write
ends up to 5 ``clk`` cycles later is loaded at that boundary, and one whose write ends 7 or more
cycles later is loaded at the next boundary. In between the order is free.

Resets
------

.. table:: Resets alone

   ====================  ===================================================================
   event                 result
   ====================  ===================================================================
   core reset alone      receiver, decoder and shadows cleared, ``sym_valid`` ignored,
                         ``tmcc_valid`` and ``ews_flag`` low, registers keep their values,
                         ``CORE_IN_RESET`` reads 1. STREAM_ABORTED is set if a packet was open,
                         and no other status bit is set. Events of the last few cycles before the
                         reset that have not yet crossed are lost. After the reset ends, one status
                         snapshot arrives and the holding set is loaded at once (the core is not
                         locked).
   fabric reset alone    registers and status take their reset values. Once the reset has reached
                         the core side, the holding set takes the reset values and is loaded at
                         the core's next frame boundary. A load in the two ``clk`` cycles before
                         the core sees the reset takes the committed set whole. The codeword in
                         progress finishes with its own settings, and the stream goes on.
   ====================  ===================================================================

The symbol port accepts a symbol in the first ``clk`` cycle after the core reset ends, which is the
third rising edge of ``clk`` after ``rst_n`` rises. An AHB transfer in the first ``hclk`` cycle after
``hresetn`` rises completes with no wait state.

Where requests meet
-------------------

.. table:: Simultaneous requests

   ==================================================  =============================================
   case                                                outcome
   ==================================================  =============================================
   W1C of an IRQ_STATUS bit and its event, one cycle   the bit stays set
   write, then a read of the same register next        the read returns the written value
   configuration write while a commit is busy          written to the register, not to the holding set
   commit while a commit is busy                       ignored
   commit during a core reset                          ignored, and the holding set is loaded later
   commit whose write ends near a frame boundary       loaded at that boundary up to 5 ``clk`` cycles
                                                       after the boundary symbol is taken, at the
                                                       next one from 7 cycles on, either in between
   ``tmcc_ready`` held low across a frame              packet cut at the high-water mark, overrun
   buffer full during a decode                         incoming codeword dropped, overflow
   emergency bit while the readout is held             ``ews_flag`` is set at once
   ==================================================  =============================================
