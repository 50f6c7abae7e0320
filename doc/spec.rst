=====================================
Redbud-THP Precoder: Specification
=====================================

Redbud-THP is the Tomlinson-Harashima precoder of one transmit lane of a
four-lane DMT optical DSP, built in ASAP7 at 1.125 GHz. It takes a 64-bit bit
stream from the framer, splits every DMT symbol into 240 data tones of up to
8 bits, maps each tone to a square QAM point, precodes it against its lower
neighbor tone and against the same tone of the previous symbol, and delivers
whole symbols to the IFFT as eight 32-bit tones per cycle. At full load the
lane takes one symbol every 30 cycles.

The design has two levels. Four identical slices (``thp_slice``), each a
hardened partition with two precoder engines, stand in a row. The top
(``thp_top``) holds the stream interface, the distributor, configuration,
the realignment buffer, clock control, memory BIST and the IEEE 1149.1 TAP.

.. contents::
   :local:
   :depth: 1

1. Figures
==========

The main figures are listed below.

=====================================  =========================================
Figure                                 Value
=====================================  =========================================
Core clock ``clk``                     1.125 GHz (888.8 ps)
Test clock ``jtag_tck``                50 MHz, asynchronous to ``clk``
Tones per symbol                       240, numbered 0 to 239
Bits per tone                          0, 2, 4, 6 or 8
Engines                                8, two per slice, 30 tones each
Symbol interval at full load           30 cycles
Handoff latency between engines        L = 62 cycles
Output                                 8 tones of 32 bits per cycle (256 bits)
SRAM macros                            33
=====================================  =========================================

2. Data Formats
===============

2.1 Tones and Groups
--------------------

Tone t (0 to 239) belongs to engine e = t div 30, at engine tone index
k = t mod 30. Tones are taken eight at a time in groups: group w (0 to 29)
holds tones 8w to 8w+7, and tone 8w+i sits in lane i of the group.

2.2 Bit Stream
--------------

Input words are consumed least significant bit first, so bit j of the i-th
word of a packet is stream bit 64i+j. Tone 0 takes the first b(0) bits of the
stream, tone 1 the next b(1) bits, and so on up to tone 239, where b(t) is the
tone's loading in the bit-allocation table of the symbol's profile. The first
bit that a tone takes is bit 0 of its 8-bit tone field, and the field bits
above b(t) are zero. A data packet is the symbol's total bit count rounded up
to whole words, and the bits after the last tone's are ignored.

2.3 Loadings
------------

A loading is a 4-bit code. The codes 0, 2, 4, 6 and 8 give that many bits.
Every other code is treated as 0, both by the distributor and by the engine.
The bit-allocation table governs splitting and the coefficient row's loading
governs mapping. Configuration must write them equal. Where they differ, the
engine maps the tone field as the distributor filled it, with the row's
loading.

2.4 Mapping
-----------

For a loading of b bits, let m = b/2. The tone field f gives the in-phase
index i_I = f[b-1:m] and the quadrature index i_Q = f[m-1:0], and each index
gives the odd integer level 2i - (2^m - 1). The point a = (a_I, a_Q) lies in
the unscaled constellation, whose modulo interval is [-2^m, 2^m) in each
dimension. A tone with b = 0 has a = 0.

2.5 Coefficient Row
-------------------

Each engine holds one 64-bit coefficient row per tone and profile. The fields
are listed below. c1 and c2 are signed with 10 fraction bits (range -2 to
just under 2), and the gain is unsigned with 8 fraction bits (0 to just
under 16).

==========  ========  ============================================
Bits        Name      Content
==========  ========  ============================================
[11:0]      c1_re     inter-tone coefficient, real part
[23:12]     c1_im     inter-tone coefficient, imaginary part
[35:24]     c2_re     inter-symbol coefficient, real part
[47:36]     c2_im     inter-symbol coefficient, imaginary part
[59:48]     gain      tone gain g
[63:60]     load      loading code used for mapping
==========  ========  ============================================

For a channel whose inter-tone weight on tone k is w1(k) and whose
inter-symbol weight is w2(k), the configuration writes
c1(k) = w1(k) g(k-1) / g(k) and c2(k) = w2(k) / g(k). The precoder then
equals the gain-scaled precoder reduced modulo the scaled constellation.
Tone 0 of engine 0 has no lower neighbor and its c1 is not used.

2.6 Precoder Arithmetic
-----------------------

All values are two's complement. ``>>>`` is an arithmetic right shift, which
rounds toward minus infinity, and a complex product (p ⊗ q) has the real part
p_re q_re - p_im q_im and the imaginary part p_re q_im + p_im q_re, computed
exactly. For tone k of a symbol the engine computes, in each dimension:

==============================================  ===============================
Step                                            Format
==============================================  ===============================
v = (a << 10) - ((c2 ⊗ h) >>> 14)               kept to 15 bits
p = (c1 ⊗ u_prev) >>> 10                        kept to 15 bits
x = v - p                                       15 bits
u = sign-extension of x[m+10:0], or 0 if m = 0  15 bits, 10 fraction bits
y = g × u                                       27 bits, 18 fraction bits
h_next = y >>> 4                                23 bits, 14 fraction bits
o = (y + 2^11) >>> 12                           16 bits, 6 fraction bits
==============================================  ===============================

Only bits [m+10:0] of x reach u, so v, p and x can be computed modulo 2^15
without changing u. u_prev is the u of the tone below in the same symbol: of
tone k-1 of the same engine, or, for k = 0, of tone 29 of the engine below.
Engine 0 uses u_prev = 0 for tone 0. A tone with m = 0 gives u = 0, so it
outputs zero and feeds zero forward.

h is the history of the tone, the h_next that the same tone wrote in the
previous grid slot (section 4). It is zero when that slot was empty or a
configuration slot, and in the first slot after a core reset or a BIST run.
Because the history holds the gain-scaled value, a profile switch between two
symbols with different gains still subtracts the value that was sent.

2.7 Output Word
---------------

Each tone is output as a 32-bit word with o_re in bits [15:0] and o_im in
bits [31:16]. Beat b of a symbol (0 to 29) carries tones 8b to 8b+7, tone 8b+i
in ``ifft_data[32i+31:32i]``. A pair word of 64 bits carries tone 2j in bits
[31:0] and tone 2j+1 in bits [63:32].

3. Packets
==========

3.1 Stream Handshake
--------------------

The framer stream is a valid/ready interface. A word transfers in a cycle in
which ``in_valid`` and ``in_ready`` are both 1. ``in_last`` marks the last
word of a packet. ``in_cfg`` on the first word of a packet makes it a
configuration packet, and ``in_cfg`` on later words is ignored. A data packet
carries one symbol and has no header.

3.2 Configuration Packets
-------------------------

The first word of a configuration packet is its header, laid out as below.
Bits not listed are ignored.

==========  ========  ======================================================
Bits        Name      Content
==========  ========  ======================================================
[63:60]     opcode    1 coefficient write, 2 bit-allocation write, 3 switch
[57:56]     profile   profile written, or the new active profile
[50:48]     engine    target engine of a coefficient write
[29:0]      mask      row mask (coefficient write) or word mask (bit allocation)
==========  ========  ======================================================

The packets are listed below with their expected length in words, header
included. n is the number of set bits in the mask.

=====================  ======  ==============================================
Packet                 Length  Body
=====================  ======  ==============================================
coefficient write      1 + n   one coefficient row per set mask bit k, in
                               ascending k, for engine tone k of the engine
bit-allocation write   1 + n   one word per set mask bit w, ascending, with
                               the loading of tone 8w+i in bits [4i+3:4i]
                               of [31:0]
switch                 1       none
=====================  ======  ==============================================

A switch makes its profile the active profile. Every data symbol is stamped
with the profile that is active when its first word is taken, and keeps it
through the chain. A write goes to a profile that is not active, and is
ordered exactly with the symbols before and after it in the stream.

3.3 Errors
----------

Two sticky error flags are read through the TAP (section 8.3) and cleared by
a core reset.

=================================================  ==============  ===========
Case                                               Outcome         Flag
=================================================  ==============  ===========
data packet ends before its computed length        missing bits    framing
                                                   are zero
data packet runs past its computed length          extra words     framing
                                                   dropped up to
                                                   ``in_last``
configuration packet shorter than its length       missing words   framing
                                                   are zero
configuration packet longer than its length        extra words     framing
                                                   dropped
unknown opcode                                     packet dropped  config
write to the active profile                        packet dropped  config
=================================================  ==============  ===========

A dropped packet has no effect beyond its flag, and its length is not
checked. Whether a profile is active is decided when the header is taken.
A short coefficient write still writes every row of its mask, the missing
ones as zero. A switch to the profile that is already active changes
nothing. Bits that a header's opcode does not use, and bits [63:32] of a
bit-allocation word, are ignored. A profile whose loadings are all 0 gives
data packets of one word, whose bits are ignored.

4. Slot Grid and Schedule
=========================

4.1 Slot Grid
-------------

The lane runs on a fixed grid of symbol slots. Slot 0 starts at the sixth
rising edge of ``clk`` after ``rst_n`` rises (the fourth while ``test_mode``
is 1), two cycles after the distributor leaves reset, and ``in_ready`` rises
in the same cycle unless a BIST request is set. Slot n starts in cycle

   G(n) = 60 (n div 2) + 31 (n mod 2)

so slots start alternately 31 and 29 cycles apart and every pair of slots
takes 60 cycles. Nothing inside the chain stalls. A slot is a data slot, a
configuration slot or an empty slot.

A symbol, or a coefficient write, takes the first slot n after the last slot
taken for which 30 n is at least t + 8, where t is the cycle in which its last
item was on the ingress bus at the slices (section 5.2). Since G(n) is at
least 30 n, every queue has the item 8 cycles before the slot starts. A slot
that nothing takes is empty. A bit-allocation write and a switch take no
slot.

Counted from the port, the first item of a packet is at the slices 9 cycles
after the word that completes it is taken, and every later item 6 cycles after
the word that completes it and at least one cycle after the item before it.
The difference is the bit-allocation lookup. After a data packet that runs
past its computed length, the first item of the next packet is at the slices
at least one more cycle after that packet's last item for each extra word,
because the extra words are dropped one per cycle once its last group is
split. The items that a short packet lacks follow as zeros, one per cycle,
after those that its ``in_last`` word completes. A switch and a dropped packet
are not passed to the distributor. A bit-allocation write holds every later
lookup until its last body word has reached the single-port memory, because a
later symbol may read that word. When the write's words are taken one per
cycle, that word reaches the memory five cycles after it is taken, and the
next symbol's first item is at the slices no earlier than 13 cycles after the
write's last word is taken. When ``in_ready`` falls during the write, both can
come sooner. A write without a body holds nothing.

At full load every configuration word costs one input cycle, and every
coefficient write costs one output symbol, since its slot carries no symbol.
A bit-allocation write with a body also holds the split of a symbol that
directly follows it for three cycles.

Two coefficient writes to the same engine never take adjacent slots, because
the engine's input queue cannot read the rows of two adjacent configuration
slots in time. When the last slot-taking packet before a coefficient write
is a coefficient write to the same engine, in slot n, the distributor holds
the later write, and the stream behind it, until slot n+1 is decided, two
cycles before G(n+1). Slot n+1 is then empty. The slots that the later write
and a symbol directly behind it take depend on the later write's row count
and on the parity of n, as listed below.

============  ==================  ==================
Rows          Slots, n odd        Slots, n even
              (write, symbol)     (write, symbol)
============  ==================  ==================
1 to 13       n+2, n+3            n+2, n+3
14            n+2, n+3            n+2, n+4
15            n+2, n+4            n+2, n+4
16            n+2, n+4            n+3, n+4
17 to 30      n+3, n+4            n+3, n+4
============  ==================  ==================

At full load the later write therefore costs one output symbol beyond its
own slot if it carries up to 13 rows and two if it carries 15 or more.

The distributor splits one group in every cycle while the bits are there,
with no idle cycle at a symbol boundary, so symbols that follow each other
with no gap in the stream complete exactly 30 cycles apart, as long as the
distributor does not hold for queue space (section 5.2). A long coefficient
write at full load can make it hold. Such a symbol
always takes the slot right after the previous one: if 30 n is at least
t + 8 for one symbol, 30 (n+1) is at least (t + 30) + 8 for the next. A
symbol that completes 60 or more cycles after the last item that took a
slot (a symbol or a coefficient write) always follows an empty slot. Whether a symbol follows its predecessor directly is
seen at the IFFT bus, where read-outs of consecutive slots start exactly 30
cycles apart.

4.2 Engine Turns
----------------

Engine e processes slot n with its start token in its handoff input register
in cycle S(e,n) = G(n) + 62e, and takes turn k of the slot (tone k) in cycle
S(e,n) + 2 + 2k. An engine's two current slots therefore use opposite cycle
parities, and the engine takes exactly one turn per cycle. Every engine takes
every slot's 30 turns, whatever the slot's kind.

4.3 Handoff
-----------

In the cycle after turn 29 of slot n, engine e puts the slot's start token,
with its kind and profile, into its handoff output register, and the next
engine's handoff input register holds it one cycle later, in cycle
S(e+1,n). The u of tone 29 follows through the same two registers and
reaches the next engine's loop entry in the same cycle as that engine's tone
0. The handoff latency, loop entry to loop entry, is therefore
L = 60 + 2 = 62 cycles whatever the depth P of the stages before the loop.
Engine 7 takes the last turn of slot n in cycle G(n) + 494, and about 17
symbols are in flight at full load.

4.4 Tone Loop
-------------

The loop from one tone's u through the next tone's c1 product, subtraction
and wrap is exactly two cycles. Tone k of an engine enters the loop in cycle
S(e,n) + 2 + 2k + P and its u is registered two cycles later, in time for
tone k+1. The two slots interleave in the loop, so no stage can be added to
it. At the slow corner each of the two stages has about 800 ps of logic
after the 27 ps uncertainty, the flops' own delays and 5% OCV.

4.5 Result Path
---------------

Each engine pairs the tones of a slot as (2j, 2j+1), j = 0 to 14. The pair of
engine e appears at the slice's result port in cycle S(e,n) + 4j + 16 and is
written into the realignment buffer in cycle W(e,n,j) = S(e,n) + 4j + 17.
Because L is 2 modulo 4 and the slot starts alternate between 0 and 3 modulo
4, the two engines of a slice use complementary cycles, and each slice's
result bus carries at most one pair per cycle. Every slice's result path has
the same number of registers.

4.6 Realignment
---------------

The realignment buffer has eight banks of 128 rows of 64 bits. A stripe is one
row across the eight banks, and holds eight pairs. The buffer is split into
one region per engine, each a whole number of stripes. Pair j of slot n of
engine e has the position q = (15 n + j) mod (8 S_e) in its region of S_e
stripes, and lies in bank q mod 8 at row B_e + q div 8, where B_e is the
region's first row. Because a region is a whole number of stripes, the bank
does not depend on the region, and any four consecutive pairs of a symbol lie
in four different banks, also across an engine boundary (the local index
jumps from 14 to 0, which is 6 to 0 modulo 8).

Beat b of slot n is read in cycle R(n,b) = 30 n + b + 480 and appears on
``ifft_data`` in cycle 30 n + b + 482. Read-outs start exactly 30 cycles
apart, because slots that start 29 cycles apart could not each hold 30 beats
at a fixed offset from their start. The last pair of slot n (engine 7, pair
14) is written in cycle G(n) + 434 + 56 + 17 = G(n) + 507, and beat 29 is read
in cycle 30 n + 509, which is at least one cycle later since G(n) ≤ 30 n + 1.
A position may be written again only after it has been read, so a region's
size is set by the span of positions in use, not by the number of pairs
held. The reference model checks every write against the read of the
position's previous content, over all slots at full load, and gives the
least size of each region:

=======  ========  =========  ===============
Region   Stripes   First row  Storage
=======  ========  =========  ===============
0        29        0          banks
1        25        29         banks
2        22        54         banks
3        18        76         banks
4        14        94         banks
5        11        108        banks
6        7         119        banks
7        3         --         flip-flops
=======  ========  =========  ===============

The eight regions need 129 stripes, one more than the banks hold, so region 7
is built from flip-flops, organized as eight columns of three entries that
stand beside the banks and follow the same bank and row rule. The banks then
hold 126 stripes of their 128. In no cycle do two pairs meet on one bank,
which an assertion in the realignment unit checks.

A data slot's symbol goes out as 30 consecutive beats with ``ifft_first`` on
the first. An empty or configuration slot leaves ``ifft_valid`` low for its 30
cycles. ``ifft_data`` is zero whenever ``ifft_valid`` is low.

4.7 Buffer Budgets
------------------

The buffer needs follow from L = 62 at full load. Each engine's input queue
holds 512 tone fields in 64 rows. A slot reads its rows into the engine's
window from its start, and a row is freed once every slot with fields in it
has read it, so a symbol stays in the queue from its push until its slot
starts at the engine. The reference model runs the distributor, its credit
counts and the queues cycle by cycle with every tone at 8 bits, for 40
symbols from each of the 60 start phases of the slot pair and for 6,000
symbols with a switch every 97. Engine 7's queue is the fullest, and its
figures are listed below.

==================================  =======  =======
Figure                              Model    Limit
==================================  =======  =======
queue peak, fields                  486      512
free-field count, peak use          516      519
distributor hold cycles             0        0
==================================  =======  =======

The sustained workload of the testbench measures the realignment region
peaks from the output schedule. Every added cycle of handoff latency would
cost 28 tones of realignment space.

5. Units and Internal Buses
===========================

5.1 Units
---------

The units are listed below with their planned sizes.

=====  ====================  ====================================================  =======
Level  Module                Function                                              Cells
=====  ====================  ====================================================  =======
top    ``thp_top``           top level, 4 slices, 9 macros                         14,000
top    ``thp_ingress``       stream interface, packet framing, data or config      800
top    ``thp_distributor``   bit-allocation lookup, tone splitting, slot grid      3,500
top    ``thp_config``        header decode, profile state, errors                  1,500
top    ``thp_realign``       8 banks, region 7 registers, read-out, IFFT bus       5,500
top    ``thp_clock_ctrl``    root gate enables, parking, reset distribution        400
top    ``thp_tap``           IEEE 1149.1 TAP and its data registers                1,000
both   ``thp_mbist``         March C- controller                                   700
slice  ``thp_slice``         two engines, slice BIST, root gate, port registers    22,000
slice  ``thp_engine``        one engine of 30 tones, two interleaved slots         9,500
=====  ====================  ====================================================  =======

Each SRAM, clock gate and synchronizer sits behind a wrapper:
``thp_sram_1p_128x64``, ``thp_sram_1p_256x32``, ``thp_sram_2p_32x46``,
``thp_sram_2p_64x64``, ``thp_sram_2p_128x64``, ``thp_clock_gate``,
``thp_sync`` and ``thp_reset_sync``.

5.2 Ingress Bus
---------------

The distributor broadcasts one item per cycle to all slices on the ingress
bus. Each engine picks what is addressed to it.

=================  =====  ===================================================
Signal             Width  Meaning
=================  =====  ===================================================
``ing_valid``      1      an item is on the bus
``ing_cmd``        2      0 tone group, 1 configuration mask, 2 coefficient row
``ing_group``      5      group index w of a tone group
``ing_engine``     3      target engine of a mask or row
``ing_data``       64     eight tone fields, field i in [8i+7:8i]; or a row
``ing_credit``     2      from each slice: one queue row freed, per engine
``ing_slice``      2      tie-off at the top: the slice's position s
=================  =====  ===================================================

An engine's input queue is a tone-granular FIFO of 8-bit fields, packed
across symbol boundaries, 64 rows of eight fields. A tone group pushes the
fields of the group's tones that the engine owns, in tone order. Each
coefficient write gives every engine one mask item, which pushes eight fields:
the header's mask for the target engine and zero for the others. Each row
item pushes its eight fields (the row, least significant byte first) into the
target engine's queue only. Every engine therefore holds, for each slot that
carries content, either the slot's 30 tone fields or a mask and its rows.

The distributor keeps a count of free fields for each engine, starting at 519
after reset, lowers it by the fields it sends and raises it by eight for each
credit pulse. It holds an item while a queue that the item pushes into has
fewer than eight free fields, so a hold for one engine never stops a group
that carries none of its tones. The count may exceed the queue's 512 fields
by seven because the packer keeps a partial row in registers and writes a row
only when its eighth field arrives. A group is counted when it issues, eight
cycles before its push, and a row is returned four cycles after its read, so
at full load engine 7's count runs about 30 fields above the queue's content
(section 4.7).

The ingress word queue takes words on while the distributor holds. A hold
for queue space therefore shows at ``in_ready`` only once that queue is full,
so it can go on with ``in_ready`` at 1, and a slot can then come later than
the rule of section 4.1 gives from the port.

5.3 Slice Ports
---------------

Every functional slice port is registered on the slice side. The test
controls are not registered. The slice's ports are listed below.

=====================  ======  ===  =========================================
Port                   Width   Dir  Meaning
=====================  ======  ===  =========================================
``clk``                1       in   core clock
``rst_n``              1       in   synchronous reset, active low
``clk_en``             1       in   root clock gate enable, registered inside
``test_mode``          1       in   scan test mode, static
``scan_en``            1       in   scan shift enable
``scan_in``            6       in   scan chain inputs
``scan_out``           6       out  scan chain outputs
``ing_*``              bus     in   ingress bus of section 5.2
``ing_credit``         2       out  queue row freed, per engine
``bist_start``         1       in   start the slice's BIST run (level)
``bist_done``          1       out  the run has ended
``bist_fail``          6       out  failing macros of the slice
``busy``               1       out  a queue holds fields or a slot is active
``hin_valid``          1       in   start token of a slot
``hin_kind``           2       in   0 empty, 1 data, 2 configuration
``hin_profile``        2       in   the slot's profile
``hin_u_re``           15      in   u of the tone below, real part
``hin_u_im``           15      in   u of the tone below, imaginary part
``hout_*``             bus     out  the same set, to the east
``res_valid``          1       out  a pair is on the result bus
``res_engine``         1       out  0 for engine 2s, 1 for engine 2s+1
``res_parity``         1       out  n mod 2 of the pair's slot
``res_pair``           4       out  pair index j
``res_data``           64      out  the pair word
=====================  ======  ===  =========================================

``hin_u_*`` carries the engine's loop output every cycle, and the next
engine takes it at its tone 0. The top ties slice 0's ``hin_u_*`` to zero and
sends slice 0 the start token of every slot, so that it is in the slice's
handoff input register in cycle G(n). Slice 3's ``hout_*`` is not used.

5.4 Engine
----------

An engine holds two slots at a time and alternates turns between them. A
data slot's turn k reads the coefficient row of the slot's profile and tone
k and the tone's history, maps tone field k of the slot from the queue,
forms v, enters the loop, and after the loop forms y, writes h_next into the
history and rounds the output. A configuration slot's turn k writes the next
row from the queue into the coefficient memory at the slot's profile and tone
k if bit k of the slot's mask is set, and does nothing otherwise. An empty
slot's turns do nothing. Rows therefore land in exactly the turns that order
them with the symbols around them: slot n-1 reads tone k's row before slot n
writes it, and slot n+1 reads it after.

5.5 BIST Bus
------------

Each BIST controller drives one bus to all of its macros' wrappers and
receives one error bit from each.

=================  =====  ==================================================
Signal             Width  Meaning
=================  =====  ==================================================
``bist_mode``      1      the wrappers take the bus in place of the function
``bist_read``      1      read the word at ``bist_addr``
``bist_write``     1      write the background to the word at ``bist_addr``
``bist_addr``      8      word address; a wrapper ignores addresses beyond
                          its macro's depth
``bist_bg``        1      background bit, written to every bit of the word
``bist_check``     1      compare the data of the read of the previous cycle
``bist_expect``    1      expected value of every bit of that data
``bist_error``     1      from each wrapper: a checked word differs
=================  =====  ==================================================

A single-port macro takes a read or a write in a cycle, and a two-port macro
takes the read on its read port and the write on its write port. The top's
realignment banks stand at the far side of the die from their controller, so
each bank takes the whole bus through one register of its own, and the
top controller's done is delayed by one cycle to cover the banks' last
compare. The slices' buses are not registered. An element
(r, w) of the March test reads an address in one cycle and writes it in the
next.

6. Memories
===========

6.1 Macros
----------

The 33 macros are the kit's fake SRAMs, whose signal pins all lie on one
edge on M4. The kit ships no usable simulation model for them, so the
project writes its own, with one cycle of read latency.

================  ======================  ===============  =====  ==========================
Use               Macro                   Size (um)        Count  Address
================  ======================  ===============  =====  ==========================
coefficients      ``fakeram7_128x64``     16.72 x 21.60    8      profile × 32 + k
history           ``fakeregfile_32x46``   6.08 x 16.80     8      k
input queue       ``fakeregfile_64x64``   8.36 x 28.00     8      queue row
bit allocation    ``fakeram7_256x32``     8.36 x 42.00     1      profile × 32 + w
realignment       ``fakeregfile_128x64``  8.36 x 33.60     8      region row
================  ======================  ===============  =====  ==========================

A history word holds h_re in bits [22:0] and h_im in bits [45:23].

A single-port macro reads or writes once per cycle. A two-port macro reads
and writes once per cycle each, and a read of the address written in the same
cycle returns the old word. Both clock pins of a two-port macro take ``clk``.
In each wrapper the BIST controller's address, data and enables reach the
macro through a multiplexer selected by the BIST mode, and the wrapper
compares read data against the expected background for the controller.

7. Clocks, Resets and Modes
===========================

7.1 Clocks
----------

The clocks are listed below. The constraints are written in picoseconds.

=========================  =============  ========  =========================
Clock                      Port           Period    Setup / hold uncertainty
=========================  =============  ========  =========================
``clk`` in func            ``clk``        888.8 ps  27 ps / 8 ps
``clk`` in shift, capture  ``clk``        5.0 ns    150 ps / 8 ps
``tck``                    ``jtag_tck``   20 ns     600 ps / 8 ps
=========================  =============  ========  =========================

``clk`` and ``tck`` are asynchronous. Every crossing between them goes
through a two-flop synchronizer or is a bus qualified by one, and is bounded
by a ``set_max_delay`` of one core period.

7.2 Root Clock Gates
--------------------

A clock gate with a test enable sits at the root of each slice and of each
top branch: ingress and distributor, realignment, and configuration. The
always-on branch holds clock control, the reset synchronizer and the
``in_ready`` register. Each gate's enable comes from a register clocked at the
same root, ahead of the gate, and every enable passes through the same number
of registers from clock control, so all gates open and close on the same
edge and the whole lane stops and resumes as one. The gates pass the clock
while ``test_mode`` is 1. The three top branches have equal enable
registers, which synthesis keeps apart so that each can be placed beside
its own gate (section 7.6).

7.3 Parking
-----------

The lane parks once it has been quiet for 16 cycles with ``in_valid`` low. It
is quiet when no packet is open, the distributor holds no pending symbol or
write, no slice reports ``busy``, and the realignment holds no data slot. A
lane whose last content is data slot n parks in cycle 30n + 529, and one whose
last content is configuration slot n parks in cycle G(n) + 522. When the lane
parks, ``in_ready`` falls, and one cycle later every root gate closes except
the always-on branch. After a core reset the quiet cycles count from three
cycles before ``in_ready`` rises. ``in_valid`` at 1 wakes the lane: the gates
open, and ``in_ready`` rises two cycles after the first cycle with
``in_valid`` at 1, in a cycle in which they are open. No word is accepted
while its branch has no clock. The grid stops with the lane, for one cycle
fewer than the cycles with ``in_ready`` low, and resumes where it stood.

7.4 Resets
----------

Each reset and its effect are listed below. ``rst_n`` is asserted
asynchronously and released through a two-flop synchronizer. All other core
registers take a synchronous reset, because ASAP7's scan flops have none.

================  ==================================================  ===========
Reset             Effect                                              Minimum
================  ==================================================  ===========
``rst_n``         discards every symbol in flight, clears the         16 ``clk``
                  queues, grid, errors and BIST state, holds          cycles
                  ``in_ready`` low and forces every root gate on;
                  keeps the SRAM contents, the active profile
                  returns to 0; leaves the TAP alone
``jtag_trst_n``   resets the TAP alone: ``test_mode`` and the BIST    20 ns
                  request return to 0, so a BIST run stops as when
                  the request is cleared (8.2)
================  ==================================================  ===========

The ``rst_n`` minimum covers the synchronizer (2 cycles), the reset
registers of the top and the slices (2 cycles), the root gate enables
(2 cycles) and the synchronous clear of every branch with margin. No port
accepts a transfer while the logic behind it is in reset: ``in_ready`` is
gated by the reset synchronizer's output, which falls with ``rst_n`` without
waiting for a clock edge, so it is low from the moment ``rst_n`` falls until
the internal reset of every branch has ended. The TAP ignores ``jtag_tms``
while ``jtag_trst_n`` is low. A TAP access during a core reset completes, and
reads the core's status as zero once the status has passed its two-flop
synchronizers (two ``tck`` cycles). Until then ``MBIST_STATUS`` reads the
ended run's done bit with its own fail bits (section 8.3). A core reset
returns the ingress to the start of a packet, and a configuration write that
it cuts leaves its profile partly written.

7.5 Modes
---------

The modes are ``func``, ``shift`` (``scan_en`` = 1, test mode on) and
``capture`` (``scan_en`` = 0, test mode on), at both levels. BIST runs at
speed in ``func``. ``test_mode`` is the TAP's static scan-mode register. While
it is 1, every root gate passes the clock and ``rst_n`` drives the internal
reset directly, bypassing the synchronizer, so that scan patterns control
both.

7.6 Clock Distribution
----------------------

The core clock reaches every register of the lane at one latency, the
slices' registers and the top's alike, so that no path between branches
needs hold padding beyond its own flops and port skew stays small. The tree
is built in three parts.

Inside a slice, the root gate and the two registers on the ungated clock
(the gate's enable and the reset) stand in the top row under the ``clk``
pin. The tree builder builds the gated tree from the gate, and the two
ungated registers take a buffer of their own from the pin, delayed until
they are clocked with the mean arrival of all registers once routed. Each
SRAM clock pin takes a buffer of its own, fed from the level above the
nearest register leaf and placed 2 um from the pin, away from the macro,
so that the macro is clocked with the registers it exchanges data with.
The slice's latency from its pin, as its timing views give it, is listed
below.

The delays are set on the tree stage's placement estimates, which read a
tree later than its routed wires do, while a chain of delay buffers keeps
its delay once routed. The second pass measured both at SS:

==================================  ===============  ========  =====
Figure                              Tree estimate    Routed    Ratio
==================================  ===============  ========  =====
slice, mean register arrival        340.6 ps         290.8 ps  0.854
slice, delayed ungated registers    366.1 ps         374.1 ps  1.022
top, realignment branch (no delay)  544.7 ps         427 ps    0.78
==================================  ===============  ========  =====

The slice's ungated registers are therefore delayed until their latest
arrival on the estimates is 0.895 of the mean arrival there, and each top
branch by 0.78 of its distance to the target below.

=======  ==================  ==================
Corner   Latest register     Earliest register
=======  ==================  ==================
SS       294.9 ps            258.3 ps
TT       211.9 ps            190.4 ps
FF       168.5 ps            151.5 ps
=======  ==================  ==================

These are the third pass's views. The second pass's read 359.5 ps at SS
for the latest register, its reset register, and the top's tree of the
third pass was still planned on that figure.

At the top, a trunk of buffers runs from the ``clk`` port along the north
channel, with a repeater every 60 um, to one buffer midway between the clock
pins of slices 0 and 1 and one between those of slices 2 and 3, so that both
pins of a pair are reached over equal wires, and a buffer beside each slice
clock pin drives that pin alone. The slice's views hold single input
constraints taken with a sharp edge at the clock pin; driven straight from
the midpoint, slice 0's pin had a 66 ps edge at FF in the clean run, and the
slice's first buffer took 11 ps more than in the view. Separate chains of the trunk
reach each top root gate (ingress and distributor, realignment,
configuration) and the always-on registers. Each root gate stands at the
centre of its branch's sinks, and the tree builder builds only the trees
below the root gates and the always-on registers. Each slice's six lockup
latches take the top's clock from a buffer of their own on their pair's
trunk net, ahead of the top's registers, which gives the data into them a
hold margin of nearly the whole tree.

A slice's view gives each input one hold value, while the registers behind
its inputs are clocked anywhere between the view's shortest and longest
clock tree paths (151.5 to 173.3 ps at FF, rise and fall). On the path from
``u_distributor.u_grid.tok_profile[1]`` into slice 0 the view's value lay
10.5 ps under the one that the slice's own timing gives for its register.
The top's repairs (tree stage, global route, ECO stage) therefore time hold
at the slice clock pins with the clock's 8 ps uncertainty plus that spread
(21.8 ps), read from the fast view (``flow/top/slice_hold_margin.tcl``);
sign-off's constraints are not changed, and flat timing judges the result.

Each top branch is then delayed once, by a chain of buffers ahead of the
last trunk buffer beside its gate, toward the mean clock arrival of the
slices' registers, which is the arrival at the slice pins plus the slice's
latest latency at SS. The delay is 0.78 of the branch's distance to that
target, as derived above. The realignment's entry
gates hang on a tree of their own that the tree builder does not balance
with the branch's other registers, so those registers are delayed first, at
the root of their tree, to the entry gates' registers. The arrivals after
the tree are listed below.

=====================================  =========  ===========================  =========
Group                                  Registers  SS min / mean / max (ps)     FF mean
=====================================  =========  ===========================  =========
slice registers (pin + latency)        4 x 3,844  532.2 / 540.7 / 549.2        317.5
ingress and distributor branch         1,573      508.3 / 546.0 / 560.7        350.7
realignment branch, direct             1,644      527.7 / 547.7 / 572.7        358.4
realignment, behind the entry gates    24 x 64    526.5 / -- / 552.5           --
realignment SRAMs                      16         545.8 / 565.1 / 581.8        --
configuration branch                   37         546.4 / 547.6 / 548.8        346.7
always-on registers                    21         541.1 (mean)                 --
=====================================  =========  ===========================  =========

The figures are those of the built tree with placement parasitics
(``make top-clock-report`` on the tree stage). The padding target was
544.3 ps. The lockup latches are clocked early by design, from 202 ps at SS.

Each root gate's enable register stands beside its gate and is clocked
from the gate's own trunk net, ahead of the gate, as section 7.2 requires.
It takes a buffer of its own on that net, delayed like a branch to the
target. Its data comes from clock control in the west region, and for the
realignment's gate it crosses the die within a cycle, so at the gate's own
clock it would lose the whole branch tree of that cycle. The enable still
reaches its gate more than half a cycle ahead of the gate's next edge.
Design repair sized the register's input nets for its placed position, so
once it moves, each input whose driver stands more than 40 um away (data,
scan enable and scan input) gets a repeater every 40 um along the way.

The TAP's registers lie along the north channel, and any of them farther
than 40 um from its leaf buffer of ``jtag_tck`` takes a buffer of its own
at its group's centre, which keeps their clock pin slew within 60 ps. The
reset synchronizer's reset pins are reached through four buffers of their
own, because in the test modes ``rst_n`` is timed as a scan input against
the mean arrival while the synchronizer sits on the always-on tree.

8. Test
=======

8.1 Scan
--------

Scan uses ASAP7's ``SDFHx1``, whose only output is QN, so chains invert.
There are 24 chains. Each slice stitches six equal segments by placement.
Chain 6s+j runs from ``scan_in[6s+j]`` through one top segment, a lockup latch
on the top's clock where it enters slice s, and segment j of slice s, whose
last flop drives ``scan_out[6s+j]``. ``scan_en`` and ``test_mode`` reach the
slices unregistered, and ``test_mode`` stays out of the chains. At the top the
``scan_en`` port drives a chain of seven delay cells, and the chain one
buffer beside the pin with a buffer tree below it, since the enable must
settle at every scan flop within the 5 ns shift cycle; the chain keeps
capture-mode hold at the flops that the first buffer drives, whose clock
comes later than the port's reference arrival. The TAP's
registers, clocked by ``tck``, are not in the chains, and neither are the two
flops of the reset synchronizer, which have an asynchronous reset.

The lockup latches stand in the top's RTL (``thp_lockup``, a ``DLLx1``
transparent while ``clk`` is low), between ``scan_in[k]`` and the slice's scan
input. After global placement the stitch inserts the top segment ahead of
the latch. Flops are swapped for scan flops before the floorplan and
stitched after global placement, ordered by a serpentine through bands of
the level, one band to a segment. A synchronizer's first stage is always
followed in its chain by its own second stage, and no segment ends on a
synchronizer stage. The chain lengths are listed below.

=================  ==========================  ==========================
Part of a chain    Slice                       Top
=================  ==========================  ==========================
scan flops         3,844 in 6 segments         4,687 in 24 segments
segment length     640 or 641                  195 or 196
chain length       835 to 837 with the latch   spread 0.24%
=================  ==========================  ==========================

The region-7 entry clock gates of the realignment take ``scan_en`` as their
test enable, so in capture an entry loads only when the function loads it.
The root gates take ``test_mode``, so in both test modes every branch runs.

8.2 Memory BIST
---------------

One March C- controller sits in each slice and one at the top. A run writes
and reads every word of every macro on each of its ports with solid
backgrounds, in the order

   ⇕(w0) ⇑(r0,w1) ⇑(r1,w0) ⇓(r0,w1) ⇓(r1,w0) ⇕(r0)

and records a fail bit for each macro whose read ever differs. All
controllers run at once, and the run ends when the top's 256-word macro is
done. A run is requested through the TAP, and a request that is still set when a
core reset ends starts a new run. The lane then takes words up to
the ``in_last`` of the packet that is open, holds ``in_ready`` low, waits
until it is quiet, forces every root gate on, and runs. The done bit and the
fail bits hold until the request is cleared, which returns them to 0. Once
the run has started, clearing the request parks the lane at once unless
``in_valid`` is 1. A run leaves the macro contents undefined and the history
zero, so the lane must be configured again. A framer that stops in the
middle of a packet keeps the run waiting until a core reset.

The fail bits are numbered as below.

=========  =====================================================
Bit        Macro
=========  =====================================================
6s+0       slice s, engine 2s, coefficients
6s+1       slice s, engine 2s, history
6s+2       slice s, engine 2s, input queue
6s+3       slice s, engine 2s+1, coefficients
6s+4       slice s, engine 2s+1, history
6s+5       slice s, engine 2s+1, input queue
24         bit allocation
25 + i     realignment bank i, i = 0 to 7
=========  =====================================================

8.3 TAP
-------

The TAP follows IEEE 1149.1 in its controller, its instruction register
capture and its ``BYPASS`` and ``IDCODE`` rules. It has no boundary-scan
register, so there is no ``SAMPLE/PRELOAD`` or ``EXTEST``, and ``jtag_tdo`` is
0, not high impedance, outside the shift states. The instruction register is 4
bits long. Capture-IR loads 0001, and a TAP reset, by ``jtag_trst_n`` or by
five cycles of ``jtag_tms`` at 1, selects ``IDCODE`` and clears ``test_mode``
and the BIST request. Update-IR and Update-DR act on the falling edge of
``jtag_tck``. ``jtag_tdo`` changes on the falling edge of ``jtag_tck``. The
instructions are listed below. Every code not listed selects ``BYPASS``.

=======  ================  ====  ==============================================
Code     Instruction       Bits  Data register
=======  ================  ====  ==============================================
0001     ``IDCODE``        32    32'h10701001, read only
0010     ``SCAN_MODE``     1     ``test_mode``, captured and loaded at Update-DR
0011     ``MBIST_RUN``     1     BIST request, captured and loaded at Update-DR
0100     ``MBIST_STATUS``  34    bit 0 done, bits 33:1 fail bits 0 to 32
0101     ``LANE_STATUS``   4     bit 0 framing error, bit 1 configuration
                                 error, bit 2 parked, bit 3 BIST active
1111     ``BYPASS``        1     0 at Capture-DR
=======  ================  ====  ==============================================

The read-only registers capture at Capture-DR and shift out least significant
bit first. Every status bit but those of ``MBIST_STATUS`` passes a two-flop
synchronizer. The done bit passes such a synchronizer and one more flop, and
reads 1 only after the synchronizer has given 1 at two ``tck`` edges in a
row, so it appears one ``tck`` cycle later than through the synchronizer
alone. The fail bits cross as a held bus. The TAP loads them at every ``tck``
edge while the synchronized done is 0, holds them while it is 1, and masks
them with the reported done. Every controller's fail bits are final one
``clk`` cycle before the lane's done (``mbist_done`` in clock control) rises,
and a core reset or a cleared request clears them two ``clk`` cycles after
it falls. When the done bit reads 1, ``mbist_done`` was therefore still 1 at
the last load, and the fail bits read are those of the ended run.

9. Ports
========

The top's ports are listed below by interface. Port budgets count from the
mean clock arrival at the registers.

==============  =========================================  ======  =============================
Interface       Ports                                      Edge    Budget
==============  =========================================  ======  =============================
core clock      ``clk``, ``rst_n``                         north   none
framer stream   ``in_valid``, ``in_data[63:0]``,           west    355 ps in and out
                ``in_cfg``, ``in_last``, ``in_ready``
IFFT bus        ``ifft_valid``, ``ifft_first``,            east    445 ps out
                ``ifft_data[255:0]``
scan            ``scan_en``, ``scan_in[23:0]``,            north   2.0 ns in shift and capture
                ``scan_out[23:0]``
TAP             ``jtag_tck``, ``jtag_tms``, ``jtag_tdi``,  north   8 ns against ``tck``
                ``jtag_tdo``, ``jtag_trst_n``
==============  =========================================  ======  =============================

Every input is taken by a register close to its pin and every output comes
from a register, except ``in_ready``, which the reset also gates (section
7.4), and ``jtag_tdo``, which comes from a falling-edge register.

10. Floorplan
=============

The die is a 2:1 rectangle with the four slices in a row from west to east
in engine order, all in the same orientation. The top's logic sits in a west
region, an east region and channels of at most 12 um around and between the
slices (12 um north and south of the row, 4 um between slices).

=============  ===========================================================  ==============
Region         Contents                                                     First size
=============  ===========================================================  ==============
west           ingress, distributor, configuration, bit-allocation macro,   35 x 174 um
               TAP, top BIST
slices 0 to 3  two engines each, engine 2s in the west half                 58 x 150 um
channels       12 um between slices, 12 um north and south of the row       none
east           realignment banks in two columns of four, pins facing a      45 x 174 um
               shared logic column, output registers at the east edge
die            2:1                                                          348 x 174 um
=============  ===========================================================  ==============

The slice size follows from 54% utilization of its cells and its six macros
(about 1,395 um²), and is fixed from the first synthesis. The slice
synthesized to 43,300 cells against the 22,000 first estimated, so the
outline is larger than the first sizes above. The outline that the flow
derives is listed below. The slice keeps the plan's proportion of 58 to 150,
and the die is the slice row with a 12 um channel north and south and is
twice as wide as it is tall. The west region keeps the 40.23 um that the
plan's proportion of 35 to 45 first gave it, with 12 um between the slices.
The slices now stand 4 um apart, and the east region takes the rest of the
width: with 12 um gaps, the logic column between its bank columns was
24.5 um wide, and global routing overflowed there on the vertical layers
and sent a few hundred of the realignment's nets round by the channels and
the die's edges (clean run), while the gaps between the first three slices
carried under 1% of their tracks. The east region's logic column is now
48.5 um wide.

===========================  =======================  ============
Part                         Size                     Area
===========================  =======================  ============
slice                        71.14 x 182.25 um        12,965 um²
slice row with its gaps      296.56 x 182.25 um
west region                  40.23 x 206.25 um
east region                  75.72 x 206.25 um
die                          412.51 x 206.25 um       85,081 um²
===========================  =======================  ============

The first outline had 12 um between the slices (slice row 320.56 um, east
region 51.72 um); the runs up to the clean run were made with it.

Each engine's three macros stand against the slice's outer edge with their
pins facing the engine's logic, clear of the handoff ports. The slice routes
to M6. ASAP7's M7 is vertical and M8 carries power, so the top has no east-west routing over
the slices, and the channels carry it on M4 and M6, about 437 tracks in
12 um. The four result buses, about 260 wires beside slice 3, run east along
the south channel, and the ingress bus, clock, enables, BIST and scan run
along the north channel.

11. Power
=========

The slices bring their supply pins out on M6. The top routes signals to M7
and carries its mesh on M8 and M9 (straps of 1.9 um at a 5.4 um pitch for
each rail), fed from one bump array at a 50 um pitch shared by both rails.
The rails alternate in a checkerboard over the 8 x 4 array, so each rail has
16 bumps, which sign-off models as 16 um pads on the M9 straps. The rows are
centred on the die, and the last column stands 19 um inside the east edge,
over the realignment banks. Static IR drop at
1.25 times full-load power is at most 3% per rail, shared as 2.5% for the top
grid and 0.5% inside the slice, because the slice is fed over its whole area
from directly above. Sign-off computes drop at the workload's power, so the
limits are these shares divided by 1.25: 2.0% at the top and 0.4% in the
slice, with a full-load workload in which every tone carries 8 bits. The
east region is the densest load (eight banks at 2.2 mW in about
45 x 174 um), so its straps are widened first. Macro power is added as the
estimates below.

==========================  =========
Macro                       Power
==========================  =========
``fakeram7_128x64``         2.0 mW
``fakeregfile_128x64``      2.2 mW
``fakeregfile_32x46``       1.0 mW
``fakeregfile_64x64``       1.2 mW
``fakeram7_256x32``         1.5 mW
==========================  =========

Idle standard-cell power, on a parked window of the workload, is at most 15%
of the full-load figure.

12. Budgets
===========

The limits bind the figures below.

=============================  ===========================================
Figure                         Limit
=============================  ===========================================
slice cells                    44,000
top's own cells                28,000
cycles per symbol              at most 30 in the sustained workload
SLVT share                     at most 35% of all placed cells
scan chain lengths             within 2% of each other
static IR drop                 2.0% at the top, 0.4% in the slice
routing                        slice to M6, top to M7, supply to M9
=============================  ===========================================

13. RTL Freeze
==============

The RTL is frozen from the first full pass on. The last changes before the
freeze came from that pass: fast adders in the engine's pre-loop and loop
sums, separate enable registers for the top's branches, ``scan_en`` as the
test enable of the realignment's entry gates, and reset-armed checks. From
here on an RTL change needs a reason from a report, a review or a failing
test, named in its commit, and the testbench's coverage is part of
continuous integration.

