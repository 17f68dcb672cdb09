Pintail-RXB interface
=====================

This document gives what is seen at the ports of ``rxb_top`` and of the
hardened partition ``rxb_port``, the packet formats, the configuration
registers and the outcome of every case in which two requests meet on one
address or resource. The testbench and the reference model are written from
it. Numbers in it are given once and used everywhere else by name.

Conventions
-----------

Ports that repeat per slice or per cluster are packed by index: bit range
``[W*i +: W]`` of a bus belongs to slice ``i`` (south ports) or cluster ``i``
(north ports). Slice port ``i`` feeds partition ``u_port<i>``; port 0 is at
the west edge. All resets are active low. Times are counted in clk_x cycles,
and clk_x edges are numbered from an edge that the text names.

A transfer on a valid/ready pair happens at a clock edge at which both were
sampled high. ``hit_ready`` may fall while ``hit_valid`` is high; a slice
keeps ``hit_valid`` and its payload stable until the transfer.

Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 10 56

   * - port
     - width
     - dir
     - clock
     - meaning
   * - ``clk_x``
     - 1
     - in
     -
     - core clock, 850 MHz (1.176 ns)
   * - ``div_sync``
     - 1
     - in
     - clk_x
     - divider alignment pulse, one clk_x cycle, taken only while
       ``rst_s_n`` and ``rst_f_n`` are both asserted
   * - ``rst_x_n``
     - 1
     - in
     - async
     - reset of the clk_x domain
   * - ``rst_s_n``
     - 1
     - in
     - async
     - reset of the clk_s domain
   * - ``rst_f_n``
     - 1
     - in
     - async
     - reset of the clk_f domain
   * - ``hit_valid``
     - 8
     - in
     - clk_s
     - hit reply present
   * - ``hit_ready``
     - 8
     - out
     - clk_s
     - partition takes the hit reply at this edge
   * - ``hit_data``
     - 8 x 256
     - in
     - clk_s
     - reply data, byte ``b`` in bits ``[8b+7:8b]``
   * - ``hit_mask``
     - 8 x 32
     - in
     - clk_s
     - byte mask, bit ``b`` marks byte ``b`` as carried
   * - ``hit_header``
     - 8 x 16
     - in
     - clk_s
     - reply header (format below)
   * - ``fill_valid``
     - 8
     - in
     - clk_f
     - fill present; sent only on a credit
   * - ``fill_header``
     - 8 x 16
     - in
     - clk_f
     - fill header, hit header format
   * - ``fill_data``
     - 8 x 512
     - in
     - clk_f
     - two sectors, sector 0 in bits ``[255:0]``
   * - ``fill_credit``
     - 8
     - out
     - clk_f
     - one fill credit per clk_f cycle in which it is high
   * - ``cl_data``
     - 8 x 128
     - out
     - clk_x
     - return beat to cluster ``c``
   * - ``cl_side``
     - 8 x 20
     - out
     - clk_x
     - return sideband (format below)
   * - ``crd_valid``
     - 8
     - in
     - clk_x
     - cluster ``c`` returns one credit
   * - ``crd_port``
     - 8 x 3
     - in
     - clk_x
     - slice port that the credit of cluster ``c`` belongs to
   * - ``scan_clk``
     - 1
     - in
     - scan
     - scan shift clock, 100 MHz, used only with ``test_mode`` high
   * - ``test_mode``
     - 1
     - in
     - static
     - 1 selects scan_clk for every register and opens every clock gate
   * - ``scan_en``
     - 1
     - in
     - scan_clk
     - 1 shifts the chains
   * - ``scan_in``
     - 3
     - in
     - scan_clk
     - chain inputs: bit 0 clk_x registers, bit 1 clk_s, bit 2 clk_f
   * - ``scan_out``
     - 3
     - out
     - scan_clk
     - chain outputs, same order

In functional mode ``test_mode`` and ``scan_en`` are 0. ``scan_out`` is 0 in
the RTL, since the chains are stitched after placement.

Clocks and divider phase
------------------------

clk_s and clk_f are made on the block from clk_x by clock gates that pass every
second and every fourth clk_x edge. A phase counter of two bits advances at
every clk_x edge. It has no functional reset, and no reset stops it.

If ``div_sync`` is sampled high at clk_x edge ``k`` while ``rst_s_n`` and
``rst_f_n`` are both low (each seen through a two-stage clk_x synchronizer),
the counter is aligned so that edge ``k+2`` is the first clk_s edge and edge
``k+4`` the first clk_f edge. After that clk_s passes edges ``k+2+2n`` and
clk_f passes edges ``k+4+4n``, so every clk_f edge is also a clk_s edge.
Edge ``k+1`` still follows the phase from before the pulse, so clk_s and clk_f
may each have one short period. The pulse must therefore be sampled at least
eight clk_x cycles after ``rst_s_n`` and ``rst_f_n`` are both asserted, by
which time every partition's clk_s and clk_f domains are in reset. A pulse at
any other time is ignored and the running phase is kept. The
neighbours derive their own clk_s and clk_f from the same pulse, and this is
the phase that the south ports are timed to.

Before the first accepted pulse the phase is undefined. The slices and the
memory controller must pulse ``div_sync`` once during the power-on reset.

Hit header
----------

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - bits
     - field
     - meaning
   * - ``[15:14]``
     - kind
     - 0 read reply, 1 write acknowledgement, 2 configuration, 3 reserved
   * - ``[13:11]``
     - cluster
     - destination cluster 0 to 7
   * - ``[10:0]``
     - tag
     - request tag, returned to the cluster

A read reply carries data bytes under ``hit_mask``. A reply whose mask is all
ones is a full sector; any other non-zero mask is a partial reply. A read
reply with an all-zero mask carries nothing and is discarded. A write
acknowledgement carries no data, and its mask and data are ignored. A
reserved kind is taken and discarded.

A configuration packet writes the register whose address is in
``header[3:0]`` with ``hit_data[7:0]`` (a 4-bit register takes
``hit_data[3:0]``); the cluster field, the mask and the
rest of the data are ignored, and an unused address is ignored. It is taken
like any hit, so it never waits behind a full port for longer than replies do.

A fill's header uses the same format. Its kind is ignored and a fill is always
read data. It yields two full sectors for the header's cluster: sector 0 with
tag ``{tag[10:1], 1'b0}`` from ``fill_data[255:0]`` and sector 1 with tag
``{tag[10:1], 1'b1}`` from ``fill_data[511:256]``. Sector 0 leaves first.

Configuration registers
-----------------------

Each partition has its own set, written through its own hit channel. A write
takes effect for packer decisions that begin two clk_x cycles, and for picks
that begin three (two for turning aging on or off), after the packet is moved
into clk_x (edge 1 of the pipeline, Pintail-RXB specification, section
Pipeline). Every register returns to its reset value on a reset of clk_x.

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 10 50

   * - address
     - name
     - bits
     - reset
     - meaning
   * - 0 to 7
     - ``credit_limit[c]``
     - 4
     - 8
     - sectors that may be outstanding to cluster ``c``; 0 stops the cluster
   * - 8
     - ``age_threshold``
     - 8
     - 64
     - age ticks after which an entry is aged; 0 turns aging off
   * - 9
     - ``open_timeout``
     - 8
     - 32
     - clk_x cycles after which an open sector closes; 0 turns the timeout off

An age tick is four clk_x cycles. An entry becomes aged once the ticks since
it was written reach ``age_threshold``, which is between ``4*age_threshold``
and ``4*age_threshold+4`` cycles after its write, whatever the threshold was
while it waited. An entry that has already waited that long when the
threshold is written is aged within four cycles of the write taking effect.
The aged bit is sticky until the entry is freed. While ``age_threshold`` is
0, no entry counts as aged.

Return sideband
---------------

Every returned item takes two consecutive beats on its cluster's port, beat 0
first. There is no separate valid pin, and beat 1 always follows beat 0 in
the next cycle. Idle cycles carry ``cl_side = 0`` and ``cl_data = 0``.

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - beat
     - ``cl_side`` bits
     - content
   * - 0
     - ``[0]``
     - valid, 1 on beat 0 of every item
   * - 0
     - ``[1]``
     - full: 1 for a full read sector
   * - 0
     - ``[4:2]``
     - source slice port, which the cluster returns on ``crd_port``
   * - 0
     - ``[19:5]``
     - full sector: ``{4'b0, tag[10:0]}``; otherwise ``mask[14:0]``
   * - 1
     - ``[19:0]``
     - full sector: 0; otherwise ``{tag[2:0], mask[31:15]}``

``cl_data`` carries bytes 0 to 15 of the sector on beat 0 and bytes 16 to 31 on
beat 1. A partial sector (full = 0, mask not zero) carries ``tag[10:3]`` in
the lowest byte whose mask bit is 0; its other unmasked bytes are 0. A write
acknowledgement (full = 0, mask zero) carries ``tag[10:3]`` in byte 0, and
every other byte is 0. A cluster therefore recovers the whole tag of every
item from its two beats.

Credits
-------

Each partition keeps, for each cluster, the count of items that it has picked
and that have not been returned. An item (sector or acknowledgement) for
cluster ``c`` may be picked only while that count is below
``credit_limit[c]``. A credit return (``crd_valid[c]`` high with
``crd_port[3c +: 3] = p``) lowers the count of cluster ``c`` in partition
``p`` by one. A return while the count is zero is ignored. A refused item
returns its credit to the count at once, since it never reached the cluster.

Lowering ``credit_limit[c]`` below the count stops picks for cluster ``c``
until returns bring the count under the new limit. Nothing already picked is
recalled.

While all 128 entries of a partition are taken, a cluster whose limit is 0
is picked as under a limit of 1. Replies for a stopped cluster therefore
never close the port for good, and the packet that restarts the cluster is
taken after them.

Fill credits
------------

Each partition holds a fill buffer of ``FILL_DEPTH = 2`` fills in the clk_f
domain. After a reset of clk_f, once the clk_f and clk_x domains are both out
of reset, the partition raises ``fill_credit`` for two clk_f cycles, granting
the two places. A reset of clk_x alone grants none. After that it raises it
for one clk_f cycle each time a fill leaves the buffer, at most once per
clk_f cycle. The memory controller sends a fill only on a credit it holds,
at most one per clk_f cycle, and clears its count when ``rst_f_n`` is
asserted. With two places the credit loop sustains about
two fills in three clk_f cycles; the requirements set no fill rate.

Packer: coalescing partial replies
----------------------------------

Each partition has ``OPEN_SECTORS`` open sectors. ``OPEN_SECTORS`` is 2 in
``rxb_top``; ``rxb_port`` takes 2 to 6. An open sector has a key
(cluster, tag), 32 data bytes, a mask and the cycle it opened. The packer
decides on one reply per clk_x cycle, and that decision compares the reply
with every open sector, including one that closes in the same cycle. At most
one sector leaves the packer per cycle. The outcomes:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - full reply (mask all ones), or a fill sector
     - bypasses the open sectors and goes out as a full sector; an open
       sector with the same key is not touched
   * - write acknowledgement
     - bypasses the open sectors and goes out as an acknowledgement
   * - partial reply matches an open sector
     - merges: bytes under the reply's mask take the reply's data, the
       masks are ORed; a byte carried twice takes the later reply
   * - the merge makes the mask all ones
     - the sector closes in that cycle as a full sector
   * - partial reply matches a sector whose timeout ends in that cycle
     - merges first, and the merged sector closes in that cycle
   * - partial reply matches no open sector, a place is free
     - opens a new sector in the lowest free place
   * - partial reply matches no sector, no place is free, a sector is timed
       out
     - the first timed-out sector in arrival order closes and the reply opens
       in its place
   * - partial reply matches no sector, no place is free, no timeout
     - the least recently merged sector (opening counts as a merge) closes
       as a partial sector and the reply opens in its place
   * - partial reply arrives after its sector closed
     - opens a new sector with the same key; both are returned
   * - a timeout falls in a cycle in which another item leaves
     - the timed-out sector leaves at its turn, at the earliest in the next
       cycle
   * - two open sectors time out in one cycle
     - the one in the lowest place leaves first

A sector is timed out in every cycle in which ``open_timeout`` is not 0 and
at least that many cycles have passed since it opened. Until it leaves, it
merges as in the cycle of its timeout.

Each item arrives at one edge:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - item
     - arrives at
   * - hit reply or acknowledgement, with the sector that its decision
       closes (a merge that fills the mask, or a displaced sector)
     - the clk_s edge that takes the hit at the pins
   * - fill, both sectors
     - the clk_f edge that takes the fill at the pins
   * - timed-out sector
     - the clk_x edge that begins the first cycle in which it is timed out

Items at the packer take its output in the order in which they arrived. A
hit is at the packer from the edge that moves it into clk_x, or from the edge
at which the hit ahead of it leaves the reply register. A fill is there from
its clk_f edge, and a timed-out sector from the edge that begins its first
timed-out cycle. Of items that arrived at one edge, the hit goes first, then
the fill, then timed-out sectors from the lowest place. An item at the packer
goes ahead of a hit that arrived no later but is not yet there, so a hit
taken at a fill's clk_f edge can be written between the fill's two sectors.
Hits leave in the order in which they were taken, so a hit that waits holds
the hits behind it. A partial reply whose decision leaves its sector open (a
merge, or a new sector in a free place) takes no turn: it does not wait behind an older item, but
like every decision it waits while the packer's output is held because no
entry can be written. Its bytes leave with the sector, at the turn of
whatever closes it, and the sector's timeout counts from that decision. A partial reply
that merges into a timed-out sector leaves with it at the earlier of their
two turns. A partial reply that would displace a sector waits while a fill
that arrived before it is still there; a timed-out sector that it would
displace leaves meanwhile at its own turn, and the reply then opens in the
freed place. A fill's sectors are therefore written to entries before every
hit taken after the fill, and the hit channel never waits for a timeout to
free a place.

Entries, banks and the pick
---------------------------

Every item that leaves the packer is written to an entry. There are 128
entries, and entry ``e`` owns row ``e[5:0]`` of data bank ``e[6]`` and row
``e`` of the header bank. A sector writes its data bank row and its header; an
acknowledgement writes only its header.

In every clk_x cycle a partition may write one data bank and read the other.
Reads have priority: a write goes to the bank that is not read in that cycle,
and a write whose only free bank is being read waits one cycle. An entry is
read only after its write has completed, so a read and a write never meet on
one row.

The pick runs once per slot of two clk_x cycles. All partitions share the slot
phase, because their clk_x reset is released in one cycle. An entry is
eligible when it holds an item whose write has completed, is not in flight,
and its cluster's count is below its limit; a credit that reaches the
partition's input register in the first cycle of a slot is already counted in
that slot.

Among eligible entries the pick takes, in order:

1. if any eligible entry is aged, the oldest aged one;
2. otherwise, if the previous slot sent an item, the oldest eligible entry of
   the same kind (read data or acknowledgement);
3. otherwise the oldest eligible entry.

If the item found has the other kind than the one sent in the previous slot,
that slot stays idle (the turnaround bubble) and the item may be picked in the
next slot. Age order is arrival order at the entries, kept exactly as a rank
for any waiting time: a new entry takes the number of occupied entries as its
rank, and freeing an entry lowers every higher rank by one.

Reading, the crossbar and replay
--------------------------------

A picked item is read in the cycle after its slot ends (edge ``P+1``, where
``P`` is the clk_x edge that ends the slot), enters the read register at
``P+2`` and asks its cluster's allocator during the cycle that follows. The
allocator grants one read register to each cluster, for both beats; beat 0 is
launched on the cluster port at ``P+4`` and beat 1 at ``P+5``.

Each cluster's allocator keeps the eight ports in least-recently-granted
order; the first requester in that order wins, and only the winner moves to
the end. After a reset of clk_x, each allocator's order is port 0 first, then
1 to 7. A request for a cluster that is sending beat 1 of an earlier item
in that cycle is refused. Every request that does not win is refused.

A refused item is dropped from the read register, its entry becomes eligible
again at ``P+5`` and its credit is restored. A granted item's entry is freed
at ``P+5``. A port keeps picking every slot whatever happened to earlier
items.

While a partition holds a refused item for cluster ``c``, it picks for ``c``
only refused items, in the pick's usual order, and only while none of its
refused items for ``c`` is in flight. Items for other clusters are picked
as usual. Without this rule the partition's own younger items for ``c`` can
win at the allocator between two requests of the refused item, which then
meets its rival first every time and may never leave.

With the rule, each loss moves one rival behind the port, and only the
port's own grant moves it back, so a port loses at most seven times between
two of its grants for a cluster. A partition picks at most four items for
one cluster before its first refusal acts (the slots that end at ``P``,
``P+2``, ``P+4`` and ``P+6``), and they replay one at a time, so an item is
refused at most 28 times. The bound needs the shared slot phase: with split
phases a request can meet a cluster that is sending beat 1 any number of
times.

Resets
------

Each reset pin is synchronized in its own domain by two registers. Before a
domain's internal reset is asserted, every port in front of it is closed:
``hit_ready`` falls at a clk_s edge, and the internal reset of clk_x or clk_s
is asserted only after a clk_s edge at which ``hit_ready`` was already low. A
port reopens only when every domain behind it is out of reset.

.. list-table::
   :header-rows: 1
   :widths: 13 37 25 25

   * - reset
     - cleared
     - keeps running
     - ports
   * - ``rst_x_n``
     - packer, entries, pick, counts, configuration, read registers,
       crossbar, egress; items taken into clk_x and not yet sent are lost
     - divider, fill buffer and its credits, hit capture registers
     - ``hit_ready`` low, no new ``fill_credit``; ``cl_side`` 0
   * - ``rst_s_n``
     - hit capture registers; a hit taken before ``hit_ready`` fell and not
       yet moved into clk_x is lost
     - all of clk_x and clk_f
     - ``hit_ready`` low
   * - ``rst_f_n``
     - fill buffer and fill credits; fills in the buffer are lost
     - all of clk_x and clk_s
     - ``fill_credit`` low, then two initial credits after release

A reset of clk_x alone keeps the fill buffer and its pointers, so fills sent
on credits granted before the reset wait there and are written after the
release. The clusters clear their return buffers on ``rst_x_n``, and every
count restarts at zero. After ``rst_x_n`` is asserted, an item whose beat 0
has left is completed with its beat 1, and no item starts later than 4 clk_x
cycles after the assertion. ``cl_side`` and ``cl_data`` are 0 from at most 6
clk_x cycles after it. Both bounds include up to one clk_x cycle of wire
from the pin.

A reset pin is held asserted for at least 16 clk_x cycles. ``hit_ready`` is
low from at most 8 clk_x cycles after ``rst_x_n`` or ``rst_s_n`` is asserted
until that reset has ended, and ``fill_credit`` from at most 8 clk_x cycles
after ``rst_x_n`` or ``rst_f_n`` is asserted. A hit taken after the pin was
asserted may be lost; every hit taken after the release is returned.

After a release, ``hit_ready`` rises at the first clk_s edge after all
domains behind it are out of reset, within 11 clk_x cycles of the last
release, and a hit taken at that edge is returned like any other. The first
initial fill credit comes within 13 clk_x cycles of the later of the clk_f
and clk_x releases. Both times include up to one clk_x cycle of wire from the
pin. The credit inputs are live from the first cycle after the release of
clk_x; a return while the count is zero is ignored.

Outside a reset, ``hit_ready`` is low only while no entry can be written
(every entry taken, or a sector whose only free bank is being read), or
while the reply at the packer waits behind a fill sector or timed-out sector
that arrived before it.

Scan
----

With ``test_mode`` high every register is clocked by scan_clk through the same
clock gates, whose test enables are high. Each partition has three chains,
one per functional domain, and the top joins them in partition order into
the three chains of ``scan_in`` and ``scan_out``; the top's own registers are
on the clk_x chain behind the last partition's.

Partition ports
---------------

``rxb_port`` is hardened once and placed eight times. Every functional input
is registered at its edge and every functional output comes straight from a
register. Its south ports are those of one slice, with the top's names and
the widths of one slice. The rest face the top's banks and crossbar on its
north edge.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 10 56

   * - port
     - width
     - dir
     - clock
     - meaning
   * - ``clk_x``, ``clk_s``, ``clk_f``
     - 1 each
     - in
     -
     - from the partition's matched set of clock gates in the top
   * - ``rst_x_req``
     - 1
     - in
     - clk_x
     - clk_x reset request, 1 requests the reset; synchronized once in the
       top and sent through equal register stages to every partition
   * - ``rst_s_n``, ``rst_f_n``
     - 1 each
     - in
     - async
     - the top's reset pins, synchronized in the partition
   * - ``wr_valid``
     - 1
     - out
     - clk_x
     - write entry ``wr_entry`` in the next cycle's bank access
   * - ``wr_entry``
     - 7
     - out
     - clk_x
     - entry: data bank ``[6]``, row ``[5:0]``; header row ``[6:0]``
   * - ``wr_data_en``
     - 1
     - out
     - clk_x
     - 1 writes the data bank row; 0 for an acknowledgement
   * - ``wr_data``
     - 256
     - out
     - clk_x
     - sector as it is returned, tag byte included
   * - ``wr_header``
     - 64
     - out
     - clk_x
     - ``[31:0]`` mask, ``[42:32]`` tag, ``[45:43]`` cluster, ``[46]`` full,
       ``[47]`` acknowledgement, ``[63:48]`` 0
   * - ``rd_valid``
     - 1
     - out
     - clk_x
     - read entry ``rd_entry`` in the next cycle's bank access
   * - ``rd_entry``
     - 7
     - out
     - clk_x
     - entry to read
   * - ``rd_data_en``
     - 1
     - out
     - clk_x
     - 1 reads the data bank row; 0 for an acknowledgement
   * - ``xb_valid``
     - 1
     - in
     - clk_x
     - the allocator's answer for entry ``xb_entry``
   * - ``xb_grant``
     - 1
     - in
     - clk_x
     - 1 granted (free the entry), 0 refused (replay it)
   * - ``xb_entry``
     - 7
     - in
     - clk_x
     - entry that the answer is for
   * - ``crd_in``
     - 8
     - in
     - clk_x
     - bit ``c``: cluster ``c`` returned one credit to this partition
   * - ``test_mode``, ``scan_en``
     - 1 each
     - in
     - static, scan_clk
     - test enable of the inner clock gates; scan shift
   * - ``scan_in``, ``scan_out``
     - 3 each
     - in, out
     - scan_clk
     - chains of the clk_x, clk_s and clk_f registers

``wr_valid`` and ``rd_valid`` are never high together for one data bank: when
both have ``*_data_en`` set, ``wr_entry[6]`` differs from ``rd_entry[6]``. The
top answers every read exactly once, on ``xb_valid`` at edge ``P+4`` as the
partition's input register sees it, where the read request left the partition
at ``P``.
