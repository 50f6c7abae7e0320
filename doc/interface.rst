=====================================
Redbud-THP Precoder: Interface
=====================================

Redbud-THP takes the bits of one transmit lane from the framer as a 64-bit
valid/ready stream on its west edge and delivers precoded DMT symbols to the
IFFT on its east edge, eight 32-bit tones per cycle. Configuration arrives
in-band on the same stream. Scan, memory BIST and status are reached through
the scan pins and an IEEE 1149.1 TAP on the north edge. The values carried
on the IFFT bus are defined by the precoder arithmetic in section 2.6 of
Redbud-THP Precoder: Specification, and this document covers what is seen at
the ports and in the TAP registers.

1. Ports
========

Every port is listed below by interface. A port in the ``clk`` domain is
sampled or driven on the rising edge of ``clk``. The reset value is the value
that an output holds while the reset of its own domain is asserted, from the
point given in section 5.2. That reset is ``rst_n`` for the ``clk`` domain
and ``jtag_trst_n`` for the TAP.

1.1 Clock and Reset
-------------------

The core clock and reset are listed below.

===========  =====  ===  =======  =====  ==========================================
Port         Width  Dir  Clock    Reset  Meaning
===========  =====  ===  =======  =====  ==========================================
``clk``      1      in                   core clock, 888.8 ps in ``func``,
                                         5.0 ns in ``shift`` and ``capture``
``rst_n``    1      in   async           core reset, active low
===========  =====  ===  =======  =====  ==========================================

1.2 Framer Stream
-----------------

The framer stream ports are listed below.

===============  =====  ===  =======  =====  =======================================
Port             Width  Dir  Clock    Reset  Meaning
===============  =====  ===  =======  =====  =======================================
``in_valid``     1      in   ``clk``         a word is offered
``in_data``      64     in   ``clk``         stream word
``in_cfg``       1      in   ``clk``         on the first word of a packet, marks
                                             a configuration packet
``in_last``      1      in   ``clk``         last word of a packet
``in_ready``     1      out  ``clk``  0      the lane takes the offered word
===============  =====  ===  =======  =====  =======================================

1.3 IFFT Bus
------------

The IFFT bus ports are listed below.

===============  =====  ===  =======  =====  =======================================
Port             Width  Dir  Clock    Reset  Meaning
===============  =====  ===  =======  =====  =======================================
``ifft_valid``   1      out  ``clk``  0      a beat of a symbol is on the bus
``ifft_first``   1      out  ``clk``  0      the beat is beat 0 of a symbol
``ifft_data``    256    out  ``clk``  0      eight output tones (section 3.1)
===============  =====  ===  =======  =====  =======================================

1.4 Scan
--------

The scan ports are listed below. They are used in the modes ``shift`` and
``capture`` (section 7).

===============  =====  ===  =======  =====  =======================================
Port             Width  Dir  Clock    Reset  Meaning
===============  =====  ===  =======  =====  =======================================
``scan_en``      1      in   ``clk``         shift enable
``scan_in``      24     in   ``clk``         chain inputs, chain c at bit c
``scan_out``     24     out  ``clk``         chain outputs, chain c at bit c,
                                             driven by the last flop of the chain
===============  =====  ===  =======  =====  =======================================

1.5 TAP
-------

The TAP ports are listed below. ``jtag_tck`` is asynchronous to ``clk``.

=================  =====  ===  ============  =====  ================================
Port               Width  Dir  Clock         Reset  Meaning
=================  =====  ===  ============  =====  ================================
``jtag_tck``       1      in                        test clock, 50 MHz
``jtag_tms``       1      in   rising TCK           test mode select
``jtag_tdi``       1      in   rising TCK           test data in
``jtag_tdo``       1      out  falling TCK   0      test data out
``jtag_trst_n``    1      in   async                TAP reset, active low
=================  =====  ===  ============  =====  ================================

2. Framer Stream
================

2.1 Handshake
-------------

A word transfers at a rising edge of ``clk`` at which ``in_valid`` and
``in_ready`` are both 1. ``in_ready`` is driven by a register, so it never
depends on ``in_valid`` in the same cycle. The lane lowers ``in_ready`` while
its input queues lack space, while it is parked, during a BIST run and during
a core reset, and a word that is not taken stays with the framer. Packets
follow each other without a separator. The word with ``in_last`` closes a
packet, and the next word taken opens the next one. ``in_cfg`` is read on the
first word of a packet only. ``in_valid`` may fall again before its word is
taken.

The lane takes words into a short word queue ahead of the distributor. A
hold for queue space shows at ``in_ready`` only once the word queue is full,
so it can go on with ``in_ready`` at 1, and a slot can then come later than
the rule of section 3.2 gives from the port.

At full load a data packet is 30 words, and packets that follow each other
with no gap in the stream are taken at one word per cycle, which gives one
symbol every 30 cycles.

2.2 Data Packets
----------------

A data packet carries one DMT symbol of 240 tones and has no header. It is
stamped with the profile that is active when its first word is taken, and its
length is that profile's total bit count rounded up to whole 64-bit words
(30 words at most). Tone t has the loading b(t) of the profile's
bit-allocation table.

The words form one bit stream, least significant bit first, so bit j of word
i is stream bit 64i+j. Tone 0 takes the first b(0) bits, tone 1 the next b(1)
bits, and so on up to tone 239. The first bit that a tone takes becomes bit 0
of its 8-bit tone field f, and the field bits from b(t) upward are zero. The
bits after the last tone's are ignored. With m = b/2, the in-phase index is
f[b-1:m], the quadrature index is f[m-1:0], and an index i gives the level
2i - (2^m - 1). As an example, with every tone
at 8 bits, tone t is bits [8i+7:8i] of word t div 8 with i = t mod 8, and
with every tone at 2 bits a packet is 8 words.

2.3 Loadings
------------

A loading is a 4-bit code. The codes below are the valid ones, and every
other code is treated as 0 by both the distributor and the engine.

======  ====  ==================
Code    Bits  Constellation
======  ====  ==================
0       0     none, tone is zero
2       2     4-QAM
4       4     16-QAM
6       6     64-QAM
8       8     256-QAM
======  ====  ==================

The bit-allocation table governs how the stream is split, and the loading in
the coefficient row governs how the tone field is mapped. Configuration must
write the two equal. Where they differ, the engine maps the tone field as the
distributor filled it, with the row's loading.

2.4 Configuration Packets
-------------------------

A configuration packet has ``in_cfg`` at 1 on its first word, which is the
header. The header fields are listed below, and every other header bit is
ignored.

==========  ========  =========================================================
Bits        Name      Content
==========  ========  =========================================================
[63:60]     opcode    1 coefficient write, 2 bit-allocation write, 3 switch
[57:56]     profile   profile written, or the new active profile
[50:48]     engine    target engine of a coefficient write
[29:0]      mask      row mask of a coefficient write, word mask of a
                      bit-allocation write
==========  ========  =========================================================

The packets and their expected lengths are listed below. The length counts
the header, and n is the number of set bits in the mask.

======================  ======  ==================================================
Packet                  Length  Body
======================  ======  ==================================================
coefficient write       1 + n   one coefficient row for each set mask bit k, in
                                ascending k, for tone k of the target engine
                                (tone 30e + k of the symbol)
bit-allocation write    1 + n   one word for each set mask bit w, in ascending w,
                                holding the loadings of group w
switch                  1       none
======================  ======  ==================================================

A coefficient row is one 64-bit body word, laid out as below. c1 and c2 are
signed with 10 fraction bits, and the gain is unsigned with 8 fraction bits.

==========  ========  =============================================
Bits        Name      Content
==========  ========  =============================================
[11:0]      c1_re     inter-tone coefficient, real part
[23:12]     c1_im     inter-tone coefficient, imaginary part
[35:24]     c2_re     inter-symbol coefficient, real part
[47:36]     c2_im     inter-symbol coefficient, imaginary part
[59:48]     gain      tone gain g
[63:60]     load      loading code used for mapping
==========  ========  =============================================

For an inter-tone weight w1(k) and an inter-symbol weight w2(k), the row
holds c1(k) = w1(k) g(k-1) / g(k) and c2(k) = w2(k) / g(k). Tone 0 of
engine 0 has no lower neighbor, and its c1 is not used.

A bit-allocation body word holds the loading of tone 8w+i in bits
[4i+3:4i] of its bits [31:0], for i = 0 to 7.

2.5 Profiles
------------

The lane holds four profiles, numbered 0 to 3, each with its own
bit-allocation table and coefficient rows. Profile 0 is active after a core
reset. A switch makes its profile the active profile, and every data packet
whose first word is taken after the switch is stamped with it. A symbol keeps
its stamp through the whole chain, so engines can work on different profiles
at the same time.

A coefficient or bit-allocation write goes to a profile that is not active.
It is ordered exactly with the symbols before and after it in the stream, so
every symbol taken before the write uses the old content at every engine and
every symbol taken after it uses the new content.

Every configuration word costs one input cycle. A coefficient write also
takes one slot of the symbol grid, in which its rows are written, so at full
load it costs one output symbol. A bit-allocation write and a switch take no
slot. A bit-allocation write with a body also holds the split of a symbol that
directly follows it for three cycles.

A coefficient write whose last slot-taking predecessor in the stream is a
coefficient write to the same engine, in slot n, is held, with every word
behind it, until slot n+1 is decided, two cycles before that slot starts
(section 4.1 of the specification). Slot n+1 is left empty. At full load,
with a symbol directly behind it, the later write then costs one more output
symbol if it carries up to 13 rows and two if it carries 15 or more. With 14
rows it costs one if n is odd and two if n is even. ``in_ready`` can fall
while the write is held.

2.6 Errors
----------

Malformed packets and their outcomes are listed below. Two sticky flags
record them, read in ``LANE_STATUS`` (section 4.3) and cleared only by a core
reset.

==========================================================  ====================  =======
Case                                                        Outcome               Flag
==========================================================  ====================  =======
data packet ends before its computed length                 missing bits are      framing
                                                            zero
data packet runs past its computed length                   extra words dropped   framing
                                                            up to ``in_last``
configuration packet shorter than its length                missing words are     framing
                                                            zero
configuration packet longer than its length                 extra words dropped   framing
unknown opcode (0, or 4 to 15)                              packet dropped        config
coefficient or bit-allocation write to the active profile   packet dropped        config
==========================================================  ====================  =======

A dropped packet has no effect beyond its flag. A short coefficient write
still writes every row of its mask, and the missing rows are written as zero.
``in_cfg`` on a later word of a packet is ignored. An invalid loading code is
not an error and counts as 0 (section 2.3).

3. IFFT Bus
===========

3.1 Beat Layout
---------------

Beat b of a symbol (0 to 29) carries tones 8b to 8b+7. The fields of a beat
are listed below for lane i = 0 to 7. Each output value o is a two's
complement number of 16 bits with 6 fraction bits.

================================  ========================
Bits of ``ifft_data``             Content
================================  ========================
[32i+15:32i]                      o_re of tone 8b+i
[32i+31:32i+16]                   o_im of tone 8b+i
================================  ========================

3.2 Symbols and Slots
---------------------

The lane runs on a fixed grid of symbol slots, each 30 cycles long at the IFFT
bus. A data slot puts its symbol out as 30 consecutive beats with
``ifft_valid`` at 1, and ``ifft_first`` is 1 on beat 0 only. An empty slot or
a configuration slot leaves ``ifft_valid`` at 0 for its 30 cycles.
``ifft_data`` is zero whenever ``ifft_valid`` is 0. The bus has no ready
signal, and the IFFT must take every beat.

Read-outs of consecutive slots start exactly 30 cycles apart, so at full load
``ifft_valid`` stays at 1 and ``ifft_first`` comes every 30 cycles. Grid
cycle 0 is the cycle in which ``in_ready`` rises after a core reset
(section 5.2), or would rise if no BIST request were set. Beat b of slot n is
on the bus in grid cycle 30n + b + 482. Grid cycles stop while the lane is
parked (section 6) and run on during a BIST run.

Symbols leave in stream order. A symbol that follows its predecessor in the
stream with no gap takes the next slot, and otherwise the slot it takes
follows from the cycle in which its last item reaches the slices
(section 4.1 of the specification). A tone with loading 0 outputs zero.

An item is a tone group of a data packet, or the mask or a row of a
coefficient write. The first item of a packet reaches the slices 9 cycles
after the word that completes it is taken, and every later item 6 cycles after
the word that completes it and at least one cycle after the item before it.
After a data packet that runs past its computed length, the next packet's
first item reaches the slices at least one more cycle after that packet's last
item for each extra word. The items that a short packet lacks follow as zeros,
one per cycle, after those that its ``in_last`` word completes. A switch and a
dropped packet never reach the distributor. When the words of a bit-allocation
write with a body are taken one per cycle, the first item of the next symbol
reaches the slices no earlier than 13 cycles after the write's last word is
taken. When ``in_ready`` falls during the write, that hold can be shorter. A
write without a body holds nothing.

The inter-symbol term of a tone uses the value that the same tone sent in
the previous slot. It is zero in the first slot after a core reset or a BIST
run, and in the slot after an empty or configuration slot.

4. TAP
======

4.1 Controller
--------------

The TAP follows the IEEE 1149.1 state machine. ``jtag_tms`` and ``jtag_tdi``
are sampled on the rising edge of ``jtag_tck``, and ``jtag_tdo`` changes on
the falling edge. ``jtag_tdo`` is 0, not high impedance, outside Shift-IR and
Shift-DR. There is no boundary-scan register, so ``SAMPLE/PRELOAD`` and
``EXTEST`` are not provided. The instruction register is 4 bits long, shifts
in and out least significant bit first, and loads 0001 at Capture-IR. A TAP
reset selects ``IDCODE``.

4.2 Instructions
----------------

The instructions are listed below with the length of the data register that
each selects between ``jtag_tdi`` and ``jtag_tdo``, what Capture-DR loads
into it and what Update-DR does. The codes 0000 and 0110 to 1110 are not
listed and select ``BYPASS``.

=======  ================  ======  ==========================  ==========================
Code     Instruction       Length  Capture-DR loads            Update-DR
=======  ================  ======  ==========================  ==========================
0001     ``IDCODE``        32      32'h10701001                no effect
0010     ``SCAN_MODE``     1       ``test_mode``               loads ``test_mode``
0011     ``MBIST_RUN``     1       the BIST request            loads the BIST request
0100     ``MBIST_STATUS``  34      done and fail bits          no effect
0101     ``LANE_STATUS``   4       error flags and lane state  no effect
1111     ``BYPASS``        1       0                           no effect
=======  ================  ======  ==========================  ==========================

Every data register shifts out least significant bit first, so the bit
captured in bit 0 is the first on ``jtag_tdo``. Update-DR acts on the falling
edge of ``jtag_tck``. ``test_mode`` and the BIST request are 0 after
``jtag_trst_n`` or a TAP reset, and a core reset does not change them.

4.3 Status Registers
--------------------

``MBIST_STATUS`` holds the done bit in bit 0 and fail bit i in bit i+1. The
bits are listed below with the macro that each fail bit belongs to, its
instance in the RTL hierarchy of ``thp_top`` and its cell. A fail bit is 1
when a read of that macro differed from the expected data in the last run.
Engine 2s is ``u_west`` and engine 2s+1 is ``u_east`` of slice s.

===  ====  =======================  ====================================================  ======================
Bit  Fail  Macro                    Instance                                              Cell
===  ====  =======================  ====================================================  ======================
0          done, the run has ended
1    0     engine 0 coefficients    ``g_slice[0].u_slice.u_west.u_coef.u_macro``          ``fakeram7_128x64``
2    1     engine 0 history         ``g_slice[0].u_slice.u_west.u_hist.u_macro``          ``fakeregfile_32x46``
3    2     engine 0 input queue     ``g_slice[0].u_slice.u_west.u_queue.u_sram.u_macro``  ``fakeregfile_64x64``
4    3     engine 1 coefficients    ``g_slice[0].u_slice.u_east.u_coef.u_macro``          ``fakeram7_128x64``
5    4     engine 1 history         ``g_slice[0].u_slice.u_east.u_hist.u_macro``          ``fakeregfile_32x46``
6    5     engine 1 input queue     ``g_slice[0].u_slice.u_east.u_queue.u_sram.u_macro``  ``fakeregfile_64x64``
7    6     engine 2 coefficients    ``g_slice[1].u_slice.u_west.u_coef.u_macro``          ``fakeram7_128x64``
8    7     engine 2 history         ``g_slice[1].u_slice.u_west.u_hist.u_macro``          ``fakeregfile_32x46``
9    8     engine 2 input queue     ``g_slice[1].u_slice.u_west.u_queue.u_sram.u_macro``  ``fakeregfile_64x64``
10   9     engine 3 coefficients    ``g_slice[1].u_slice.u_east.u_coef.u_macro``          ``fakeram7_128x64``
11   10    engine 3 history         ``g_slice[1].u_slice.u_east.u_hist.u_macro``          ``fakeregfile_32x46``
12   11    engine 3 input queue     ``g_slice[1].u_slice.u_east.u_queue.u_sram.u_macro``  ``fakeregfile_64x64``
13   12    engine 4 coefficients    ``g_slice[2].u_slice.u_west.u_coef.u_macro``          ``fakeram7_128x64``
14   13    engine 4 history         ``g_slice[2].u_slice.u_west.u_hist.u_macro``          ``fakeregfile_32x46``
15   14    engine 4 input queue     ``g_slice[2].u_slice.u_west.u_queue.u_sram.u_macro``  ``fakeregfile_64x64``
16   15    engine 5 coefficients    ``g_slice[2].u_slice.u_east.u_coef.u_macro``          ``fakeram7_128x64``
17   16    engine 5 history         ``g_slice[2].u_slice.u_east.u_hist.u_macro``          ``fakeregfile_32x46``
18   17    engine 5 input queue     ``g_slice[2].u_slice.u_east.u_queue.u_sram.u_macro``  ``fakeregfile_64x64``
19   18    engine 6 coefficients    ``g_slice[3].u_slice.u_west.u_coef.u_macro``          ``fakeram7_128x64``
20   19    engine 6 history         ``g_slice[3].u_slice.u_west.u_hist.u_macro``          ``fakeregfile_32x46``
21   20    engine 6 input queue     ``g_slice[3].u_slice.u_west.u_queue.u_sram.u_macro``  ``fakeregfile_64x64``
22   21    engine 7 coefficients    ``g_slice[3].u_slice.u_east.u_coef.u_macro``          ``fakeram7_128x64``
23   22    engine 7 history         ``g_slice[3].u_slice.u_east.u_hist.u_macro``          ``fakeregfile_32x46``
24   23    engine 7 input queue     ``g_slice[3].u_slice.u_east.u_queue.u_sram.u_macro``  ``fakeregfile_64x64``
25   24    bit allocation           ``u_distributor.u_table.u_macro``                     ``fakeram7_256x32``
26   25    realignment bank 0       ``u_realign.g_bank[0].u_bank.u_macro``                ``fakeregfile_128x64``
27   26    realignment bank 1       ``u_realign.g_bank[1].u_bank.u_macro``                ``fakeregfile_128x64``
28   27    realignment bank 2       ``u_realign.g_bank[2].u_bank.u_macro``                ``fakeregfile_128x64``
29   28    realignment bank 3       ``u_realign.g_bank[3].u_bank.u_macro``                ``fakeregfile_128x64``
30   29    realignment bank 4       ``u_realign.g_bank[4].u_bank.u_macro``                ``fakeregfile_128x64``
31   30    realignment bank 5       ``u_realign.g_bank[5].u_bank.u_macro``                ``fakeregfile_128x64``
32   31    realignment bank 6       ``u_realign.g_bank[6].u_bank.u_macro``                ``fakeregfile_128x64``
33   32    realignment bank 7       ``u_realign.g_bank[7].u_bank.u_macro``                ``fakeregfile_128x64``
===  ====  =======================  ====================================================  ======================

The ``LANE_STATUS`` register is laid out as below.

=====  ========================================================
Bit    Content
=====  ========================================================
0      framing error (sticky)
1      configuration error (sticky)
2      the lane is parked
3      a BIST run is active, from its start until the request is
       cleared
=====  ========================================================

The status bits are set in the ``clk`` domain. Every ``LANE_STATUS`` bit
passes its own two-flop synchronizer, so a capture shows the state of at
least two ``jtag_tck`` edges earlier. The done bit of ``MBIST_STATUS`` passes
such a synchronizer and one more flop, and it reads 1 only when the
synchronizer has seen the end of the run at two edges in a row. It therefore
rises three ``jtag_tck`` edges after the run ends, one edge later than a
``LANE_STATUS`` bit, and falls two edges after a core reset or a cleared
request ends the done state. The TAP takes the fail bits while its
synchronized done is 0 and holds them while it is 1, so they never change
while bit 0 can read 1. They are valid whenever bit 0 reads 1 and read 0
whenever it reads 0.

5. Resets
=========

5.1 Reset Effects
-----------------

The two resets are independent, and each is listed below with its effect and
minimum length.

=================  ===============================================  ===========
Reset              Effect                                           Minimum
=================  ===============================================  ===========
``rst_n``          discards every symbol in flight, clears the      16 ``clk``
                   queues, the grid, the error flags and the BIST   cycles
                   state, returns the active profile to 0 and
                   forces every root clock gate on. The SRAM
                   contents are kept and the TAP is not touched.
``jtag_trst_n``    resets the TAP alone. ``test_mode`` and the      20 ns
                   BIST request return to 0 and the instruction
                   is ``IDCODE``.
=================  ===============================================  ===========

``rst_n`` is asserted asynchronously and released through a two-flop
synchronizer. While ``test_mode`` is 1, ``rst_n`` drives the internal reset
directly, so that scan patterns control it. Because the SRAM contents are
kept, the profiles need not be written again after a core reset, but a
switch is needed to return to a profile other than 0.

5.2 Ports Around a Reset
------------------------

The ports during and right after each reset are listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Port
     - During the reset
     - Right after the reset
   * - ``in_ready``
     - 0 from the first cycle of ``rst_n``
     - rises at the sixth rising edge of ``clk`` after ``rst_n`` rises (the
       fourth while ``test_mode`` is 1), unless a BIST request is set, so the
       first word can be taken at the seventh (fifth)
   * - ``ifft_valid``, ``ifft_first``, ``ifft_data``
     - 0 from the third rising edge of ``clk`` after ``rst_n`` falls, since
       no symbol is left in flight
     - 0 until the read-out of the first data slot, at grid cycle 482 or
       later
   * - ``jtag_tdo``
     - 0 during ``jtag_trst_n``. A TAP access during ``rst_n`` completes and
       reads the core status as zero.
     - 0 until the next Shift-IR or Shift-DR
   * - ``jtag_tms``
     - ignored during ``jtag_trst_n``
     - sampled from the next rising edge of ``jtag_tck``

The first word taken after a core reset opens a new packet. The slot grid
starts in grid cycle 0 (section 3.2), and the first slot has no inter-symbol
history. A TAP reset leaves the framer stream and the IFFT bus alone, except
that it clears the BIST request (section 8).

6. Parking
==========

The lane parks once it has been quiet for 16 cycles with ``in_valid`` at 0.
It is quiet when no packet is open, the distributor holds no pending symbol
or write, no slice is busy, and the realignment holds no data slot. A lane
whose last content is data slot n parks in grid cycle 30n + 529, and one
whose last content is configuration slot n parks in grid cycle G(n) + 522.
G(n), the cycle in which slot n starts, is 60 (n div 2) + 31 (n mod 2)
(section 4.1 of the specification). After a core reset the quiet cycles
count from three cycles before ``in_ready`` rises. When the lane parks,
``in_ready`` falls, and one cycle later every root clock gate closes except
the always-on branch. ``LANE_STATUS`` bit 2 reads 1 while the lane is parked.

``in_valid`` at 1 wakes the lane. The gates open, and ``in_ready`` rises two
cycles after the first cycle with ``in_valid`` at 1, in a cycle in which they
are open, so no word is taken while its branch has no clock. The slot grid
stops while the lane is parked, for one cycle fewer than the cycles with
``in_ready`` at 0, and resumes where it stood.

7. Scan
=======

Scan test is entered by loading ``SCAN_MODE`` with 1, which sets
``test_mode``. While ``test_mode`` is 1 every root clock gate passes the
clock and ``rst_n`` drives the internal reset directly. The three modes are
listed below.

==========  ===========  =============  ====================================
Mode        ``scan_en``  ``test_mode``  ``clk`` period
==========  ===========  =============  ====================================
func        0            0              888.8 ps
shift       1            1              5.0 ns
capture     0            1              5.0 ns
==========  ===========  =============  ====================================

There are 24 chains. Chain 6s+j runs from ``scan_in[6s+j]`` through one top
segment, a lockup latch on the top's clock where it enters slice s, and
segment j of slice s, whose last flop drives ``scan_out[6s+j]``. The scan
flop (``SDFHx1``) has only an inverting output, so every flop of a chain
inverts the data that it passes on. The chain lengths are equal within 2%,
and the order of the flops in each chain is delivered with the netlist. The
TAP's own registers, clocked by ``jtag_tck``, are not in the chains.

8. Memory BIST
==============

A BIST run is requested by loading ``MBIST_RUN`` with 1. The lane takes
words up to the ``in_last`` of the packet that is open, holds ``in_ready`` at
0, and waits until it is quiet, so every symbol in flight leaves the IFFT bus
complete. It then forces every root clock gate on and runs March C- at speed
on every port of all 33 macros, with all controllers at once::

   ⇕(w0) ⇑(r0,w1) ⇑(r1,w0) ⇓(r0,w1) ⇓(r1,w0) ⇕(r0)

The run ends when the top's 256-word macro is done. ``LANE_STATUS`` bit 3
reads 1 from the start of the run until the request is cleared. The done bit
and the fail bits hold until the request is cleared by loading ``MBIST_RUN``
with 0, which returns them to 0. Once the run has started, clearing the
request parks the lane at once unless ``in_valid`` is 1. A run
leaves the macro contents undefined and the history zero, so the lane must
be configured again. Because a write to the active profile is dropped, this
is done by writing an inactive profile and switching to it. BIST runs in
mode ``func``, with ``test_mode`` at 0.

9. Concurrent Requests
======================

The outcome of every case in which requests meet on one resource is listed
below.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Requests that meet
     - Outcome
   * - coefficient or bit-allocation write to the active profile
     - The packet is dropped, nothing is written and the configuration
       flag is set.
   * - write to a profile that symbols in flight still use, after a
       switch away from it
     - Every symbol taken before the write uses the old content at every
       engine, and every symbol taken after it uses the new content.
   * - switch while the previous symbol is still being split
     - That symbol keeps the profile stamped at its first word. The
       switch applies from the next data packet.
   * - write to a profile, then a switch to it, then a symbol
     - The symbol uses the new content at every engine.
   * - configuration slot between two symbols
     - At every engine the slot before reads tone k's row before the
       configuration slot writes it, and the slot after reads it
       afterwards. The configuration slot leaves ``ifft_valid`` at 0 for
       30 cycles, and the next slot has no inter-symbol history.
   * - bit-allocation write between two symbols
     - The symbols before it are split with the old words and the symbols
       after it with the new words.
   * - input queue without space
     - The distributor holds until every engine has room for eight more
       tone fields. The word queue takes words meanwhile, and the stream is
       held with ``in_ready`` at 0 once it is full. No word is lost.
   * - ``in_valid`` in the cycle in which the lane parks, or while it is
       parked
     - No word is taken while ``in_ready`` is 0. ``in_valid`` wakes the
       lane, and ``in_ready`` rises once the gates are open.
   * - ``in_valid`` during the 16 quiet cycles
     - The lane does not park, because it parks only after 16 quiet
       cycles with ``in_valid`` at 0.
   * - ``MBIST_RUN`` between packets
     - ``in_ready`` falls, the symbols in flight complete on the IFFT
       bus, and the run starts once the lane is quiet.
   * - ``MBIST_RUN`` in the middle of a packet
     - The words up to that packet's ``in_last`` are taken and processed,
       and the lane then continues as between packets. A framer that
       stops in the middle of the packet keeps the run waiting until a
       core reset.
   * - ``MBIST_RUN`` in a parked lane
     - The lane is quiet, so the gates are forced on and the run starts.
   * - ``MBIST_RUN`` loaded with 0 before the run has ended
     - The request returns to 0, so the run stops and the lane goes on as
       in section 8 with the macro contents undefined, as after a TAP
       reset.
   * - TAP access during a core reset
     - The access completes. ``MBIST_STATUS`` reads the ended run's done
       and fail bits until the reset has passed the synchronizers, and
       the core status then reads as zero.
   * - core reset during a BIST run
     - The BIST state is cleared, so done and the fail bits read 0. The
       request in the TAP is kept, and it acts as a new request once the
       reset has ended.
   * - TAP reset during a BIST run
     - The request returns to 0, the run stops and the lane goes on as in
       section 8 with the macro contents undefined.
   * - core reset in the middle of a packet
     - The packet is lost with every symbol in flight.
   * - core reset during a configuration write
     - Rows or words already written stay written and the rest are lost,
       so the profile must be written again.
   * - ``rst_n`` and ``jtag_trst_n`` together
     - The order is free, since each reset acts on its own domain.
   * - TAP status reads during traffic
     - The order is free, since the status registers only capture.
