=====================================================
Extra Words of a Long Data Packet: Item Timing on RTL
=====================================================

1. Cause
========

The item timing of the specification (section 4.1) and of the interface
(section 3.2) did not hold for the packet behind a data packet that runs
past its computed length. The gearbox of the distributor enters its
dropping state once the long packet's last group has been split. In that
state ``consume`` is 0 and the word queue is popped once a cycle up to the
``in_last`` word, so no group is split for as many cycles as the packet has
extra words. Both documents now state that the next packet's first item
comes at least one more cycle after the long packet's last item for each
extra word. The RTL is unchanged.

2. Measurement
==============

The RTL of 0581315 was run with a scratch copy of the testbench that prints
each word taken at the port, each item on the ingress bus at the slices,
each slot token and each ``ifft_first``. The scratch cases were written with
the case generator's own classes: every tone of the active profile at
2 bits (8-word data packets), 20 data packets, packet A with 0, 1 or 3
extra words, and six data packets behind it. All three runs ended with
``BENCH PASS``. The cycles below are the bench's clock cycles.

The figures from the three runs are listed below.

======  ===========  ===========  ===========  ====================
Extra   A's words    A's items    B's first    Cycles after A's
words   taken        at slices    item         last item
======  ===========  ===========  ===========  ====================
0       1496-1521    1521-1550    1551         1
1       1496-1522    1521-1550    1552         2
3       1496-1534    1521-1550    1554         4
======  ===========  ===========  ===========  ====================

With three extra words packet B took the next slot. Its first beat was on
``ifft_data`` in cycle 2102 where the other two runs had it in 2072, and
``ifft_valid`` was 0 for the 30 cycles of the slot between. With one extra
word the grid phase of that run left a cycle to spare and B kept its slot.
The monitor and the cases are not committed.

3. Not run
==========

- No flow or sign-off run was made, since only the documents changed.
- Extra words that arrive later than one a cycle were not timed here. The
  RTL pops them as they arrive, which is why the documents give the
  delay as a lower bound.
