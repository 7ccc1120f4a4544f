.. ============================================================================
.. interface.rst : Murrelet-HMU ports, formats and registers
.. ============================================================================

==========================
Murrelet-HMU Interface
==========================

Murrelet-HMU counts page accesses for each of four hosts of a four-headed CXL
memory expander and reports the hottest pages to the page-migration engine
once per epoch. This document specifies everything that is seen at the top
ports and through the register ring, in enough detail to verify the design
from. Partition ports are given in section 9 for integration.

1 Operation
===========

Each of the four heads delivers at most one 48-bit access record per cycle
on ``clk``. A record is counted for its host and page in a count table of
4,096 entries, held as four slices of 256 sets by 4 ways. At the end of each
epoch every count is halved, and a report of the hottest pages of the epoch
is written to a report bank and streamed to the migration engine. Register
access runs over a byte-serial ring on ``ring_clk``.

2 Ports
=======

2.1 Port list
-------------

The top ports of ``murrelet_hmu`` are listed in the following table. All
ports are active high unless the name ends in ``_n``.

=====================  =====  ======  ============  =============================================
Port                   Dir    Width   Clock         Function
=====================  =====  ======  ============  =============================================
``clk``                in     1       --            Main clock, 1.0 GHz
``rst_n``              in     1       async         Reset of the ``clk`` domain, active low
``ring_clk``           in     1       --            Register ring clock, 125 MHz
``ring_rst_n``         in     1       async         Reset of the ``ring_clk`` domain, active low
``headN_valid``        in     1       ``clk``       Record valid on head N (N = 0 to 3)
``headN_rec``          in     48      ``clk``       Access record, section 3
``headN_credit``       out    1       ``clk``       One credit returned to head N
``headN_active``       out    1       ``clk``       Head N accepts records and credits count
``mig_valid``          out    1       ``clk``       Report word valid
``mig_data``           out    64      ``clk``       Report word, section 6
``mig_last``           out    1       ``clk``       Last word of a report
``mig_ready``          in     1       ``clk``       Migration engine takes the word
``mig_active``         out    1       ``clk``       Report stream is live, section 6.3
``ring_in_valid``      in     1       ``ring_clk``  Ring byte valid
``ring_in_data``       in     8       ``ring_clk``  Ring byte
``ring_out_valid``     out    1       ``ring_clk``  Ring byte valid
``ring_out_data``      out    8       ``ring_clk``  Ring byte
``scan_en``            in     1       shift         Scan shift enable, 0 in functional mode
``scan_in``            in     28      shift         Scan chain inputs
``scan_out``           out    28      shift         Scan chain outputs
=====================  =====  ======  ============  =============================================

Every input is sampled on the rising edge of its clock and every output
changes only after a rising edge. In functional mode ``scan_en`` must be 0
and ``scan_in`` is ignored. ``scan_out`` carries no functional information.
The chains behind the scan pins are given in the Murrelet-HMU Plan,
section 4.

2.2 Head port
-------------

A head sends a record by asserting ``headN_valid`` with ``headN_rec`` for one
cycle. Each record uses one credit. The sender keeps a credit counter that
starts at zero, adds one for each cycle in which ``headN_credit`` is 1, and
subtracts one for each record sent. A record may be sent only while the
counter is above zero and ``headN_active`` is 1. A credit counts from the
cycle in which ``headN_credit`` shows it, so a record may use it in that
cycle.

``headN_active`` is 0 while the ``clk`` domain is in reset. While it is 0 the
sender must clear its credit counter, and records offered are not accepted.
It rises in the same cycle as, or before, the first ``headN_credit`` pulse
after reset, so credits counted from the cycle it rises are valid. At most
8 credits are outstanding per head; they are all granted within 16 cycles
after ``headN_active`` rises, and one is returned for each record once the
record leaves the head's input buffer.

2.3 Migration port
------------------

The migration port is a valid/ready stream. A word moves in each cycle in
which ``mig_valid`` and ``mig_ready`` are both 1. While ``mig_valid`` is 1
and ``mig_ready`` is 0, ``mig_valid``, ``mig_data`` and ``mig_last`` hold.
The engine may hold ``mig_ready`` low for any number of cycles. A report is
193 words, header first, and ``mig_last`` is 1 on its last word.

2.4 Scan
--------

In shift and capture the tester drives ``clk`` and ``ring_clk`` from one
tester clock, in phase at their pins, both at 200 MHz (5,000 ps). Each chain
shifts on the clock of its flops. ``scan_in`` is sampled and ``scan_out``
changes as for the other inputs and outputs of that clock.
``scan_en`` stays constant while a chain is loaded and unloaded, and
changes only between the last shift edge and the capture edge, and between
the capture edge and the first shift edge of the next load. Its timing at
the port is given in the following table, with times counted from the
rising edge of ``clk`` at the ``clk`` pin that precedes the change. The
rising edge of ``ring_clk`` at its pin falls at the same time, so the table
holds for the scan flops of both clocks and for the test enables of the
clock gates, which ``scan_en`` holds open.

==========================================  ============  ==========
Parameter                                   Value         Unit
==========================================  ============  ==========
Shift and capture period                    5,000         ps
``scan_en`` change, earliest                2,000         ps
``scan_en`` change, latest                  2,500         ps
Cycles from the change to the capture edge  1             cycle
Cycles from the change to the next shift    1             cycle
Distribution inside, slow corner, at most   1,000         ps
Of it, the top's to a partition's pin       500           ps
Of it, a partition's from its pin           500           ps
==========================================  ============  ==========

The tester therefore gives ``scan_en`` one shift cycle to settle before
capture and one before shifting again. A change made at 2,000 ps or later
reaches no scan flop or clock gate until long after the edge before it has
been captured, because either clock reaches every flop within 600 ps, so
``scan_en`` has no hold requirement. The latest change, the 1,000 ps
distribution inside the block, the 60 ps setup time of a scan flop at the
slow corner and the 30 ps setup uncertainty leave 1,410 ps of the cycle for
the chip's own ``scan_en`` wiring.

3 Access record
===============

The fields of a record are listed in the following table.

=========  ==========  =================================================
Bits       Field       Meaning
=========  ==========  =================================================
47:46      host        Requesting host, 0 to 3
45         write       1 for a write; not used by the count
44:42      --          Reserved, ignored
41:12      page        Page number of a 4 KiB page (30 bits)
11:0       offset      Byte offset, ignored
=========  ==========  =================================================

Host and page together are the key. One page can hold an entry for each
host, and reads and writes count alike.

4 Hash and count table
======================

4.1 Hash
--------

The page is split into a tag, a set and a slice. With ``g(i)`` the 2-bit group
``page[2i+1:2i]`` (i = 0 to 14) and ``T({b1,b0}) = {b1^b0, b1}``:

* ``tag   = page[29:10]``
* ``set   = page[9:2] ^ tag[7:0] ^ tag[15:8] ^ {4'b0, tag[19:16]}``
* ``slice = g(0) ^ g(1) ^ g(2) ^ g(3) ^ g(4) ^ T(g(5)) ^ T(g(6)) ^ ... ^ T(g(14))``

The tag groups enter the slice hash through ``T`` so that the slice is not a
function of the set and ``page[1:0]`` alone. Without it, pages with equal
``page[1:0]`` reach only 64 of the 256 sets of a slice. ``T`` is invertible,
so tag, set and slice give back the page:

* ``page[9:2] = set ^ tag[7:0] ^ tag[15:8] ^ {4'b0, tag[19:16]}``
* ``page[1:0] = slice ^ g(1) ^ g(2) ^ g(3) ^ g(4) ^ T(g(5)) ^ ... ^ T(g(14))``

4.2 Entries
-----------

Each slice holds 256 sets of 4 ways. An entry holds tag (20 bits), host
(2 bits) and count (10 bits). A count of zero marks an empty way. Counts
saturate at 1023.

4.3 Updates
-----------

An update carries a host, a page and an increment n of 1 to 255 (section 5).
It is applied to the slice and set of its page. Updates of one slice take
effect in the order in which they leave the ingress arbiter of that slice,
and every update sees the result of every earlier one, including those one
cycle apart.

* Hit: a way holds the same tag and host. Its count becomes
  ``min(count + n, 1023)``.
* Miss: the host's demand counter for the epoch rises by one (saturating at
  1023), and a way is chosen as below.

Occupancy ``occ[h]`` is the number of non-empty ways of host h in the slice.
Host h is under quota when ``occ[h] < quota[h]``, otherwise at or over quota.
On a miss of host h:

1. If h is under quota and the set has an empty way, the lowest-numbered
   empty way is written with count n. ``occ[h]`` rises by one.
2. Otherwise a candidate way is chosen:

   a. If h is at or over quota, the candidate is the way of host h with the
      lowest count. If the set holds no way of host h, there is no candidate.
   b. If h is under quota (and the set is full), the candidate is the way
      with the lowest count among ways whose host is at or over quota. If no
      way in the set belongs to such a host, the candidate is the way with
      the lowest count in the set.

   Among equal counts the lowest-numbered way is taken.
3. If the candidate's count is at most n, the way is replaced: it takes the
   new tag and host with count n, and occupancy moves from the old host to
   h. Otherwise n is subtracted from the candidate's count and the update
   is dropped (counter ``DROP_DECAY``).
4. An update with no candidate is dropped (counter ``DROP_NOWAY``).

A replaced or decayed entry keeps no history. The rule lets a hot page of a
host under quota displace cold entries in a full set, while a stream of
single accesses cannot flush an entry whose count is above 1.

4.4 Epoch sweep and lists
-------------------------

At each epoch end every slice first applies every update of the ending
epoch, then sweeps all 256 sets in order 0 to 255. For each way in a set,
with ``c`` its count before the sweep:

* if ``c > 0`` the entry is offered to the list of its host with key ``c``;
* the count becomes ``c >> 1``; an entry that reaches zero is freed and its
  host's occupancy falls by one.

Each slice keeps one sorted list per host of ``LIST_DEPTH/4`` entries (6 at
the default ``LIST_DEPTH`` of 24). A list holds the entries of the largest
keys offered to it in the epoch. Among equal keys the entry offered first
(lower set, then lower way) ranks higher and is kept. After the sweep the
slice streams its lists to the top in descending key order; among equal
keys, the lower host comes first, and within a host the list order holds.
Updates of the new epoch take effect after the sweep, so they see the halved
counts. The demand counters restart at zero for the new epoch.

4.5 Reset of the tables
-----------------------

After ``rst_n`` every way of every slice is empty and every occupancy is
zero. A slice clears its tables in 128 cycles before the ingress may send it
an update; updates that arrive at the heads meanwhile wait in the ingress.
Each slice grants the ingress 8 update credits once its clear has ended,
and one more for each update that it takes.

5 Recent-page filter
====================

Each head has a 12-entry filter that folds repeated records of one host and
page into a single update. An entry holds host, page and a fold count of
8 bits.

* Miss: the record passes at once as an update with n = 1. It takes the
  slot of the oldest entry (an empty slot first, lowest-numbered), with
  fold count zero. If the replaced entry has a non-zero fold count f, an
  update with n = f is also sent.
* Hit: the entry's fold count rises by one. When it reaches 255, an update
  with n = 255 is sent and the fold count returns to zero.
* Epoch end: every entry with a non-zero fold count sends an update with
  n = fold count, then the filter is emptied.

The filter compares each record with its state after every earlier record
of the same head, so two consecutive records of a new page give one update
of n = 1 and one fold. When a replaced fold count cannot be sent in the
cycle of the miss, the head stalls and sends it first, so no access is lost.
The sum of all increments sent equals the number of records accepted. The
order of a replaced entry's update against the new record's own update, and
the order of the updates sent at an epoch end, are free.

Every record is counted in the epoch in which the filter accepts it. An
update sent at an epoch end counts in the ending epoch. A record that the
filter passes straight through reaches its count write within 12 cycles of
its head pin when no other update is in its way.

6 Reports
=========

6.1 Report content
------------------

At each epoch end the top merges the four slice streams in descending key
order. Among equal keys the lower slice comes first. Each merged entry is
written to the region of its host while that region has fewer than 32
entries, and the first 64 merged entries are written to the global region.
Slots that no entry fills are written as zero. The lists are therefore
drawn from the slices' own lists: a host's region holds the top entries of
its slice lists, not necessarily the host's true top 32.

A report is 193 words of 64 bits. The word order is listed in the following
table.

==========  ============================================================
Word        Content
==========  ============================================================
0           Header
1 to 32     Host 0 region, descending key
33 to 64    Host 1 region
65 to 96    Host 2 region
97 to 128   Host 3 region
129 to 192  Global region, descending key, all hosts
==========  ============================================================

The header fields are listed in the following table.

=========  ============================================================
Bits       Field
=========  ============================================================
63:48      Epoch number, from 0 after reset, modulo 65,536
47:40      Reports dropped since reset, saturating at 255
39:32      Entries in the global region, 0 to 64
31:24      Entries in the host 3 region, 0 to 32
23:16      Entries in the host 2 region
15:8       Entries in the host 1 region
7:0        Entries in the host 0 region
=========  ============================================================

An entry word holds ``host`` in bits 63:62, ``page`` in bits 61:32 and the
key (count before halving) in bits 9:0. Bits 31:10 are zero. An empty slot
is all zeros.

6.2 Report delivery
-------------------

The top holds two report banks. A report is written to a bank that is not
being read, then sent on the migration port as soon as no other report is
being sent. A report is complete in its bank, and due, within 600 cycles
after its epoch end. Reports are sent in epoch order. The merge never waits for the
reader: if a report is due while one report is being read and another is
complete but not yet sent, the new report is written over the unsent one,
the dropped count rises by one, and the new report is sent next. The header
of the new report already counts that drop. A report is being read from the
cycle its header is first offered on the port, and is never overwritten.

6.3 Reset and the migration port
--------------------------------

``mig_active`` is 0 while the ``clk`` domain is in reset, and rises within
8 cycles after ``rst_n`` rises. When ``mig_active`` falls, the engine must discard any
report that it has not received completely. The first word after
``mig_active`` rises is always a header.

7 Register ring
===============

7.1 Frames
----------

The ring carries bytes on ``ring_clk``. A frame is six consecutive valid
bytes, and frames are separated by at least one idle cycle
(``ring_in_valid`` 0). The ring master issues one request and waits for its
response before issuing the next. The frame bytes are listed in the
following table.

======  ============================================================
Byte    Content
======  ============================================================
0       Bit 7: 1 request, 0 response. Bit 6: 1 write, 0 read.
        Bits 5:3: node. Bits 2:0: status (0 in a request)
1       Register address
2 to 5  Data, least significant byte first (ignored in a read request)
======  ============================================================

The nodes are the top (node 0), the ingress partition (node 1) and the
slices (node 4 + slice index). A request passes the top, the ingress and the
slices 0, 1, 3 and 2, and leaves through the top's exit register. The top's
node and the ingress add one cycle each. Each slice adds two, because it
registers the ring at its input before its node, so a byte takes 11
``ring_clk`` cycles from ``ring_in_data`` to ``ring_out_data``. The
addressed node removes the request and later sends its response, with the
same node and address, from its own position. A response carries the read
value, or for a write the value that the register then holds. A status-2
response to an address with no register carries 0. The data of a status-1
response is free. The first byte of a response leaves ``ring_out_data``
within 24 ``ring_clk`` cycles after the first byte of its request enters
``ring_in_data``. Status codes are 0 (done), 1 (the ``clk`` domain is in
reset) and 2 (no such register, or a write to a read-only one). A request for a node that does not exist leaves the ring
unchanged.

7.2 Registers
-------------

Registers are 32 bits wide. Registers of the ``clk`` domain exist once, in
that domain. A ring access to one of them waits for a handshake with the
``clk`` domain; while the ``clk`` domain is in reset it completes at once
with status 1 and has no effect. ``SCRATCH`` lives in the ``ring_clk``
domain of each node. The ring node answers ``ID`` and ``SCRATCH`` itself,
also while the ``clk`` domain is in reset. While the ``clk`` domain is in
reset every other address answers status 1, whether or not it holds a
register. Counters wrap at 2^32 unless stated. Bits that a
register does not hold read 0. ``EPOCH_CYCLES`` takes bits 19:0 of the
written value and then raises a value below 1024 to 1024.

The registers of the top (node 0) are listed in the following table.

=======  ===================  ====  ===========  ==========================================
Address  Name                 Type  Reset        Function
=======  ===================  ====  ===========  ==========================================
0x00     ``ID``               RO    0x484D5500   Node identity
0x01     ``EPOCH_CYCLES``     RW    4096         Epoch length in ``clk`` cycles; writes
                                                 below 1024 store 1024; bits 31:20 read 0
0x02     ``EPOCH_COUNT``      RO    0            Epochs ended since reset
0x03     ``REPORTS_DROPPED``  RO    0            Reports dropped since reset
0x04     ``QUOTA_CTRL``       RW    0            Bit 0: 1 fixed quotas, 0 by demand
0x05     ``QUOTA_FIXED0``     RW    256          Fixed quota of host 0 (bits 10:0)
0x06-08  ``QUOTA_FIXED1-3``   RW    256          Fixed quotas of hosts 1 to 3
0x09-0C  ``QUOTA0-3``         RO    256          Quota now in force for hosts 0 to 3
0x10     ``SCRATCH``          RW    0            ``ring_clk`` domain scratch register
=======  ===================  ====  ===========  ==========================================

The registers of the ingress partition (node 1) are listed in the following
table.

=======  ==================  ====  ===========  ==========================================
Address  Name                Type  Reset        Function
=======  ==================  ====  ===========  ==========================================
0x00     ``ID``              RO    0x484D5501   Node identity
0x01-04  ``RECORDS0-3``      RO    0            Records accepted on heads 0 to 3
0x05-08  ``UPDATES0-3``      RO    0            Updates sent by the filters of heads 0 to 3
0x10     ``SCRATCH``         RW    0            ``ring_clk`` domain scratch register
=======  ==================  ====  ===========  ==========================================

The registers of slice s (node 4 + s) are listed in the following table.

=======  ==================  ====  ============  ==========================================
Address  Name                Type  Reset         Function
=======  ==================  ====  ============  ==========================================
0x00     ``ID``              RO    0x484D5504+s  Node identity
0x01-04  ``OCCUPANCY0-3``    RO    0             Non-empty ways of hosts 0 to 3
0x05     ``UPDATES``         RO    0             Updates applied, dropped ones included
0x06     ``DROP_DECAY``      RO    0             Updates dropped after subtracting n
0x07     ``DROP_NOWAY``      RO    0             Updates dropped with no candidate way
0x10     ``SCRATCH``         RW    0             ``ring_clk`` domain scratch register
=======  ==================  ====  ============  ==========================================

7.3 Quotas
----------

Each quota applies in every slice. After reset every quota is 256. With
``QUOTA_CTRL`` bit 0 at 0, the quotas are set at each epoch end, once all
four slices have reported, from the epoch's demand summed over the slices:
the host of highest demand gets 448, the next 256, the next 192 and the
lowest 128. Among equal demands the lower host ranks higher. With bit 0 at 1,
the quotas are the ``QUOTA_FIXED`` values, taken at the next epoch end. The
new quotas reach every slice within 800 cycles after the epoch end. A
slice applies new quotas within 4 cycles after they reach its port; an entry held above a
new quota stays until it is replaced or freed.

8 Concurrency and resets
========================

8.1 Requests that meet
----------------------

The outcomes where requests meet on one address or resource are listed in
the following table.

=====================================================  ==========================================
Case                                                   Outcome
=====================================================  ==========================================
Two heads send a record of one host and page in        Both are counted. The order of the two
one cycle                                              updates at the slice is free; the final
                                                       count is the same
Two heads send a record of one page for two hosts      Two separate keys; either order
Records of one slice from several heads                Round-robin order among heads; free
                                                       for a testbench
A record accepted in the cycle the epoch ends          Counted in the epoch that the filter
                                                       assigns it to; which one is free
An update in flight at the epoch end                   Applied before the sweep
Update of an entry while the sweep is running          Waits until the sweep ends
A report due while the engine reads                    Section 6.2
Ring write to ``EPOCH_CYCLES`` during an epoch         Takes effect from the next epoch end
Ring write to ``QUOTA_FIXED`` or ``QUOTA_CTRL``        Takes effect at the next epoch end
Ring read of a counter while it counts                 Either the value before or after
=====================================================  ==========================================

8.2 Reset of the ``clk`` domain
-------------------------------

``rst_n`` is asserted asynchronously at the pin and released synchronously.
While the ``clk`` domain is in reset, and for up to 4 cycles after
``rst_n`` falls, every head and the migration port are held inactive
(``headN_active``, ``mig_active`` and ``mig_valid`` at 0, no credits sent).
All counts, filters, queues, lists, reports, quotas and ``clk`` registers
return to their reset values; the ``ring_clk`` domain keeps running, and a
ring access to a ``clk`` register during the reset completes with status 1.
``headN_active`` rises within 8 cycles after ``rst_n`` rises. Epoch 0
starts in the first cycle after the ``clk`` domain leaves reset, and the
first epoch end follows ``EPOCH_CYCLES`` (4,096) cycles later. The first
record accepted after reset is counted in epoch 0.

8.3 Reset of the ``ring_clk`` domain
------------------------------------

``ring_rst_n`` resets the ring nodes and ``SCRATCH`` registers only.
Counting and reports go on. A frame in flight is lost, and a write that had
already been passed to the ``clk`` domain may or may not take effect. After
reset each node ignores ring bytes until it has seen an idle cycle, so a
frame cut by the reset is never decoded from its middle. A frame whose first
byte arrives 8 or more ``ring_clk`` cycles after ``ring_rst_n`` rises, with
the ring idle in between, is served. An earlier one may be lost.
``ring_out_valid`` is 0 from the first ``ring_clk`` edge after ``ring_rst_n``
falls until the ``ring_clk`` domain leaves reset.

9 Partition ports
=================

Every signal between partitions is registered on both sides. The partition
resets ``rst_n`` and ``ring_rst_n`` are synchronous, released by the top in
the same cycle for every partition. ``hmu_ingress`` has the head ports of
section 2 and the ports in the following table.

=================  =====  ======  =============================================
Port               Dir    Width   Function
=================  =====  ======  =============================================
``epoch_end``      in     1       One-cycle pulse: the epoch ends
``updS_valid``     out    1       Update to slice S (S = 0 to 3)
``updS_data``      out    39      Update, format below
``updS_credit``    in     1       One credit from slice S
``scan_in``        in     8       Scan chain inputs
``scan_out``       out    8       Scan chain outputs
=================  =====  ======  =============================================

``hmu_slice`` has the ports in the following table.

=================  =====  ======  =============================================
Port               Dir    Width   Function
=================  =====  ======  =============================================
``slice_id``       in     2       Slice index, tied at the top
``upd_valid``      in     1       Update from the ingress
``upd_data``       in     39      Update
``upd_credit``     out    1       One credit to the ingress
``lst_valid``      out    1       List word to the top
``lst_data``       out    41      List word, format below
``lst_credit``     in     1       One credit from the top
``quota_valid``    in     1       New quotas
``quota_data``     in     44      Quota of host h in bits 11h+10:11h
``scan_in``        in     4       Scan chain inputs
``scan_out``       out    4       Scan chain outputs
=================  =====  ======  =============================================

Both partitions also have ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``,
``scan_en`` and the ring ports of section 2. The ring input of a partition
passes one multiplexer ahead of its node's output register, so that a node
adds exactly one cycle. The update word ``upd_data``
holds an end marker flag in bit 38, host in 37:36, tag in 35:16, set in
15:8 and n in 7:0; an end marker has all other bits zero. Each slice
receives exactly one end marker per epoch, behind every update of that
epoch. A list word ``lst_data`` holds its kind in bit 40. Kind 0 is an
entry, with host in 39:38, tag in 37:18, set in 17:10 and key in 9:0.
Kind 1 ends the stream and holds the epoch's demand of host h in bits
10h+9:10h. Each slice streams its list entries in the order of section 4.4
and then one kind 1 word, every epoch. The top grants each slice 4 list
credits after reset, and one more for each list word that it takes.
