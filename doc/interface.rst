Ahlen-GW interface specification
================================

``ahlen_gw`` is one slice of a border switch's VXLAN-to-SRv6 gateway. It takes
packets from one 400GbE port's ingress pipeline on a 512-bit AXI4-Stream,
removes the VXLAN outer headers and the inner Ethernet header, looks the inner
destination up in the slice's own VRF-scoped prefix tables, and sends the
packet on as IPv6 with a segment routing header (SRH). Packets that miss, and
packets that are not VXLAN, leave unchanged and flagged. Packets always leave
in the order in which they arrived. The slice also carries a 513-bit
pass-through bus from the ingress pipeline to the traffic manager.

This document gives what is seen at the ports and through the configuration
registers. It is the reference for the Python model in ``model/`` and for the
testbench in ``tb/``.

Ports
-----

All ports are synchronous to the rising edge of ``clk`` except ``rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - width
     - dir
     - function
   * - ``clk``
     - 1
     - in
     - core clock, 1.0 GHz in functional mode (1.2 GHz in ``ahlen_gw_1200``), 100 MHz in scan shift
   * - ``rst_n``
     - 1
     - in
     - reset, active low, asynchronous to ``clk``
   * - ``s_axis_tdata``
     - 512
     - in
     - ingress data, byte *i* of the beat in bits ``8i+7:8i``
   * - ``s_axis_tkeep``
     - 64
     - in
     - ingress byte enables
   * - ``s_axis_tuser``
     - 16
     - in
     - ingress side band, read on the first beat of a packet
   * - ``s_axis_tlast``
     - 1
     - in
     - last beat of a packet
   * - ``s_axis_tvalid``
     - 1
     - in
     - ingress beat valid
   * - ``s_axis_tready``
     - 1
     - out
     - ingress beat accepted when high together with ``s_axis_tvalid``
   * - ``m_axis_tdata``
     - 512
     - out
     - egress data, same byte order as ingress
   * - ``m_axis_tkeep``
     - 64
     - out
     - egress byte enables
   * - ``m_axis_tuser``
     - 16
     - out
     - egress result flags and carried byte, first beat only
   * - ``m_axis_tlast``
     - 1
     - out
     - last beat of a packet
   * - ``m_axis_tvalid``
     - 1
     - out
     - egress beat valid
   * - ``m_axis_tready``
     - 1
     - in
     - egress beat taken by the receiver
   * - ``pt_in_data``
     - 512
     - in
     - pass-through data from the ingress pipeline
   * - ``pt_in_valid``
     - 1
     - in
     - pass-through data valid
   * - ``pt_out_data``
     - 512
     - out
     - pass-through data to the traffic manager
   * - ``pt_out_valid``
     - 1
     - out
     - pass-through data valid
   * - ``scan_en``
     - 1
     - in
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - 1
     - in
     - scan test mode, bypasses the reset synchronizer, 0 in functional mode
   * - ``scan_in``
     - 16
     - in
     - scan chain inputs
   * - ``scan_out``
     - 16
     - out
     - scan chain outputs

A beat holds 64 bytes. Byte 0 is the first byte on the wire, and multi-byte
header fields are in network order, so the most significant byte of a field
has the lowest byte number.

Streams
-------

Both streams follow AXI4-Stream. A beat transfers on a rising edge at which
TVALID and TREADY are both high. TKEEP must be contiguous from byte 0, every
beat has at least byte 0 enabled, and only the beat with TLAST may have TKEEP
other than all ones. A packet may have
any number of beats. The slice never drops a beat that it has accepted, except
through reset.

``s_axis_tready`` depends only on internal credits. It may fall on any cycle,
and it never depends on ``s_axis_tvalid`` in the same cycle.
``m_axis_tvalid`` does not wait for ``m_axis_tready``, and once high it stays
high with the same beat until the beat transfers.

Ingress TUSER
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - name
     - meaning
   * - 0
     - first
     - first beat of a packet
   * - 1
     - control
     - the packet comes from the control plane
   * - 7:2
     - reserved
     - ignored
   * - 15:8
     - carried
     - carried unchanged to the egress TUSER of the packet

TUSER is read on the first beat of each packet only. The upstream sets
``first`` on the first beat of every packet and on no other beat, because a
reset of the slice alone is not visible to it.

Egress TUSER
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - name
     - meaning
   * - 0
     - encapsulated
     - lookup hit, the packet carries the new IPv6 header
   * - 1
     - miss
     - well-formed VXLAN packet with no VNI entry or no matching route
   * - 2
     - not_vxlan
     - not a VXLAN packet, forwarded unchanged
   * - 3
     - malformed
     - VXLAN packet with a bad inner header, forwarded unchanged
   * - 4
     - config_response
     - a configuration packet returned by the slice
   * - 5
     - config_error
     - the configuration packet was not carried out (with bit 4)
   * - 6
     - first
     - first beat of a packet
   * - 7
     - reserved
     - 0
   * - 15:8
     - carried
     - ingress TUSER bits 15:8 of the same packet

Bits 15:0 are driven as above on the first beat of a packet and are 0 on
every later beat. Exactly one of bits 0 to 4 is set on a first beat.

A receiver that sees ``first`` inside a packet that has not ended must drop
the unfinished packet and start a new one with this beat. This happens only
after a reset of the slice in mid-packet, because the slice drops the rest of
a packet that it was sending.

Packet classes
--------------

The parser reads the first two beats of every packet of two beats or more.
A packet of one beat takes no lookup and leaves unchanged with ``not_vxlan``,
whatever it holds.

VXLAN packet
~~~~~~~~~~~~

A packet is VXLAN when all of the following hold.

- The outer EtherType at bytes 12-13 is 0x0800, or it is 0x8100 and the
  EtherType at bytes 16-17 is 0x0800 (outer VLAN tag).
- The outer IPv4 header has version 4, header length 5 (20 bytes) and
  protocol 17.
- The UDP destination port is 4789.

The headers then lie as follows, with *v* = 4 for an outer tag and 0
without, and *w* = 4 for an inner tag and 0 without.

.. list-table::
   :header-rows: 1

   * - header
     - bytes
   * - outer Ethernet (with tag)
     - 0 to 13+v
   * - outer IPv4
     - 14+v to 33+v
   * - UDP
     - 34+v to 41+v
   * - VXLAN (flags at 42+v, VNI at 46+v to 48+v)
     - 42+v to 49+v
   * - inner Ethernet (inner EtherType at 62+v+w)
     - 50+v to 63+v+w
   * - inner IP header
     - from 64+v+w

The header length removed on encapsulation is *H* = 64 + v + w, which is 64,
68 or 72. An inner tag is present when the EtherType at 62+v is 0x8100.

A VXLAN packet is malformed when any of these hold:

- the VXLAN flags byte does not have bit 3 (0x08) set;
- the inner EtherType is neither 0x0800 (IPv4) nor 0x86DD (IPv6);
- the version nibble of the inner IP header does not match its EtherType;
- the packet ends before the last byte of the inner destination address
  (byte H+19 for IPv4, H+39 for IPv6).

A malformed packet leaves unchanged with ``malformed``.

The lookup key
~~~~~~~~~~~~~~

The VNI is the 24-bit field at bytes 46+v to 48+v. The family is 0 for an
inner IPv4 and 1 for an inner IPv6 packet. The destination is a 64-bit
value: for IPv4, the inner destination address (bytes H+16 to H+19) in bits
63:32 and 0 in bits 31:0; for IPv6, the upper 64 bits of the inner
destination address (bytes H+24 to H+31). The inner length *L* is the inner
IPv4 total length (bytes H+2 to H+3), or the inner IPv6 payload length
(bytes H+4 to H+5) plus 40.

Configuration packet
~~~~~~~~~~~~~~~~~~~~

A packet of two beats or more is a configuration packet when ``control`` is
set on its first beat and its EtherType at bytes 12-13 is 0x88B5. A packet
with that EtherType and without ``control`` is tenant traffic and is
classified like any other packet (it leaves with ``not_vxlan``). A one-beat
packet is never a configuration packet.

Any other packet of two beats or more leaves unchanged with ``not_vxlan``.

Lookup
------

Tables
~~~~~~

.. list-table::
   :header-rows: 1

   * - table
     - target code
     - banks
     - words
   * - VNI map
     - 0x00 + b
     - 2 (b = 0, 1)
     - 256 x 128 bits
   * - prefix buckets
     - 0x10 + b
     - 2 x NUM_CLASSES (b = 2c + way)
     - 256 x 128 bits
   * - SID lists
     - 0x20 + b
     - 4 (b = 0 to 3)
     - 256 x 128 bits
   * - class registers
     - 0x30
     - NUM_CLASSES, one per class
     - 128 bits
   * - source address
     - 0x31
     - 1
     - 128 bits

NUM_CLASSES is 4 in this revision. Table words are zero after reset.

VNI map word. Entry *e* (0 to 2) lies in bits ``37e+36:37e``.

.. list-table::
   :header-rows: 1

   * - bits of the entry
     - field
   * - 36
     - valid
   * - 35:12
     - VNI
   * - 11:0
     - VRF

Bits 127:111 are stored but not used.

Prefix bucket word.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 127:64
     - prefix, aligned like the destination (IPv4 in 127:96)
   * - 63:57
     - prefix length, 0 to 64
   * - 56
     - family
   * - 55:44
     - VRF
   * - 43:36
     - SID list index
   * - 35
     - valid
   * - 34:0
     - stored but not used

SID list word. Banks 0 to 2 hold SID 0 to SID 2 of list *i* at address *i*,
bit 127 being the first bit on the wire. Bank 3 holds:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 127:80
     - destination MAC (next hop)
   * - 79:32
     - source MAC
   * - 31:2
     - stored but not used
   * - 1:0
     - SID count; 2 and 3 give two and three SIDs, 0 and 1 give one

Class register word.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - reset value for class c
   * - 6:0
     - IPv4 hash length
     - 32c / NUM_CLASSES, rounded down
   * - 14:8
     - IPv6 hash length
     - 64c / NUM_CLASSES, rounded down
   * - 127:15, 7
     - read as 0
     -

A hash length above 32 for IPv4 or 64 for IPv6 acts as 32 or 64. Read-back
returns the 7-bit values as written.

The source address register holds the IPv6 source address of encapsulated
packets, bit 127 first on the wire. Its reset value is 0.

Hashes
~~~~~~

Both hashes fold bytes into an 8-bit bank address. With ``rotl(x, n)`` the
left rotation of a byte by *n* bits and ``^`` the exclusive OR:

- VNI address: ``rotl(n0, 0) ^ rotl(n1, 1) ^ rotl(n2, 2)``, where n0 is the
  most significant VNI byte.
- Bucket address of class *c*: the destination is masked to the class's
  hash length *h* for the packet's family (bits 63 down to 64-h are kept, the
  others set to 0). With d0 to d7 the bytes of the masked destination (d0 the
  most significant), n0 to n2 the VNI bytes and f the family, the address is
  the exclusive OR over *i* = 0 to 11 of ``rotl(k_i, i mod 8)`` with
  k = d0, ..., d7, n0, n1, n2, f.

The VNI is part of the bucket address, so the routes of different VNIs that
cover one destination fall in different buckets. Software installs a route
once for each VNI that maps to the route's VRF.

Match
~~~~~

The VNI map is read at the VNI address in both banks, which gives six
candidate entries (bank 0 entries 0 to 2, then bank 1 entries 0 to 2). The
first candidate in that order with valid set and a VNI equal to the packet's
gives the packet's VRF. With none, the packet is a miss.

Each prefix bank *b* = 2c + way is read at the bucket address of class *c*.
Its word hits when it is valid, its family equals the packet's, its VRF
equals the packet's VRF, and the destination and the stored prefix agree in
their upper *n* bits, *n* being the stored prefix length limited to 32 for
IPv4 and 64 for IPv6. Of the hits, the one with the greatest length *n*
(after that limit) wins. Between hits of equal length the lower bank
number wins. With no hit, the packet is a miss.

The hardware does not check that a stored prefix suits its class. Software
must store a prefix of length *n* only in a class whose hash length for its
family is *n* or less, and must install it in the bucket given by the
prefix's own bits, or it will never be found. Each class holds at most two
prefixes with the same bucket address, one in each way. A third prefix that
hashes to a full bucket must go to a class with a shorter hash length, with
the prefix expanded or the class lengths changed.

Encapsulation
-------------

A hit reads SID list *i*, *i* being the winning word's SID list index. With
*n* SIDs (from bank 3's count) the new header is:

.. list-table::
   :header-rows: 1

   * - header
     - bytes
     - contents
   * - Ethernet
     - 14
     - destination MAC, source MAC, EtherType 0x86DD
   * - IPv6
     - 40
     - version 6, traffic class 0, flow label 0, payload length, next
       header, hop limit 64, source address register, destination SID 0
   * - SRH, for n of 2 or 3
     - 8 + 16n
     - next header, header extension length 2n, routing type 4, segments
       left n-1, last entry n-1, flags 0, tag 0, segment list

The IPv6 next header is 43 when an SRH follows, and otherwise the inner
protocol: 4 for IPv4 and 41 for IPv6. The SRH next header is the inner
protocol. The payload length is L plus the SRH length (0, 40 or 56), modulo
65536. The
segment list holds the SIDs in reverse order of visit: segment list entry 0
is SID n-1 and entry n-1 is SID 0.

The packet leaves as the new header (54, 94 or 110 bytes) followed by the
input packet from byte H to its last byte. The output length is therefore
set by the input's TLAST, and the length fields by the inner header. Bytes
after the inner packet (Ethernet padding) are carried.

Throughput
----------

The slice accepts one packet of two beats or more every two cycles and one
beat every cycle, with ``m_axis_tready`` high. A stream of 128-byte VXLAN
packets that hit one-SID lists runs at one packet every two cycles (500
million packets per second at 1.0 GHz), because each packet gives two output
beats. A packet whose output has more beats than its input (a 128-byte packet
with two or three SIDs gives three beats) holds the ingress back, and the
rate is then set by the egress beats. A stream of one-beat packets runs at
one packet every cycle.

With ``m_axis_tready`` high, ``m_axis_tvalid`` is low only before a packet's
first output beat is due or while its next output beat waits for input bytes.
Input beats leave the delay FIFO at one per cycle, so while packets wait
inside, the egress may also stay idle for one cycle for each input beat by
which a packet exceeds its output beats. After ``m_axis_tready`` has been
low, the egress may stay idle for one cycle as it resumes.

Latency
-------

With no other packet inside the slice, ``m_axis_tready`` high and the first
two beats of a packet accepted on consecutive edges, the first output beat of
the packet transfers on the 14th rising edge after the edge that accepted its
first input beat. The limit is 15.

Speed grades
------------

The block is built in two speed grades from the same RTL. ``ahlen_gw`` runs
``clk`` at 1.0 GHz and ``ahlen_gw_1200`` at 1.2 GHz (833 ps). Ports, packet
handling, configuration and every count of cycles in this document are the
same in both, and scan shift runs at 100 MHz in both. At 1.2 GHz the stream of
128-byte packets above runs at 600 million packets per second, and the
latency stays 14 cycles (11.7 ns). The port timing budgets of each grade are
given in the integration notes (doc/integration.rst).

Configuration
-------------

Packet format
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bytes
     - field
   * - 0 to 11
     - Ethernet addresses, not used
   * - 12 to 13
     - EtherType 0x88B5
   * - 14
     - opcode: 0x01 write, 0x02 read
   * - 15
     - target code (see Tables)
   * - 16
     - word index: table address 0 to 255, class number for 0x30, 0 for 0x31
   * - 17
     - reserved, ignored
   * - 18 to 33
     - data word, byte 18 holding bits 127:120
   * - 34 and later
     - not used, carried

The packet must have two beats or more and ``control`` set on its first
beat.

Response
~~~~~~~~

Every configuration packet leaves on egress in its place in the stream, with
all its bytes, ``config_response`` set and the carried TUSER byte. A read
returns the word in bytes 18 to 33. A write returns the packet unchanged.

A configuration packet is not carried out, and leaves unchanged with
``config_response`` and ``config_error``, when the opcode is neither 0x01 nor
0x02, the target code is not in the table above, the prefix bank number is
2 x NUM_CLASSES or more, the class number is NUM_CLASSES or more, or the
index of the source address is not 0.

Order
~~~~~

A configuration packet reads or writes at the point of the pipeline where
lookups read that table, so every access takes effect in stream order.

- A packet behind a write sees the write, and a packet ahead of it does not.
  This holds for the VNI map and prefix banks, the class registers, the SID
  lists and the source address.
- A read returns the value after every earlier write and before every later
  one, also when the packets are back to back.
- A class register write changes the hash of every later packet at once.
  Routes stored under the old length are not moved: software must rewrite
  them.
- Reads and writes of one word, and lookups of it, have no other ordering
  rule, because they can never be out of stream order.

Reset
-----

``rst_n`` is synchronized to ``clk`` on both its edges. It must stay low for
at least 3 cycles of ``clk``, with the clock running. ``s_axis_tready`` and
``m_axis_tvalid`` fall at the 3rd rising edge after ``rst_n`` falls (the 4th
when the first sample misses). A transfer at that edge still completes.

From that edge until the table walk has ended:

- ``s_axis_tready`` and ``m_axis_tvalid`` are 0;
- every packet inside the slice, whole or partial, is dropped;
- the class registers and the source address return to their reset values.

After reset the slice writes 0 to every word of every table, one address of
all fourteen banks on each cycle, in 256 cycles. ``s_axis_tready`` rises at
the 259th rising edge after ``rst_n`` rises (the 260th when the first sample
misses). A packet whose first beat transfers at the next edge sees empty
tables.
After reset the ingress takes beats as they come and drops them until a beat
with ``first`` set, so the tail of a packet that was cut by the reset is never
taken as a new packet. A packet that was leaving on egress when the reset
came ends without TLAST. The next packet's first beat carries ``first``.

The pass-through bus is not reset and keeps running through a reset of the
slice.

Pass-through bus
----------------

``pt_in_data`` is registered when ``pt_in_valid`` is high, and leaves on
``pt_out_data`` two cycles later with ``pt_out_valid``. ``pt_out_valid`` is
``pt_in_valid`` delayed by two cycles. There is no ready, and no beat is ever
dropped or repeated. ``pt_out_data`` holds its last value while
``pt_out_valid`` is low. The bus ignores reset.

Scan
----

In functional mode ``scan_en`` and ``test_mode`` must be 0. In scan shift
both are 1, and the 16 chains shift from ``scan_in[k]`` to ``scan_out[k]``
on each rising edge. The scan flops have inverting outputs, so a chain with
an odd number of flops gives out the complement of what was shifted in. The
chain list written by the layout flow gives each chain's length and parity.
