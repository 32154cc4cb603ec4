Fault injector interface
========================

The fault injector takes frames and in-band configuration packets from the frame generator on a 512-bit valid/ready link clocked by ``gen_clk`` (1.0 GHz), stores each frame whole, and sends it to the MAC on a second valid/ready link clocked by ``port_clk`` (1.0625 GHz). Each frame leaves with at most one length-related field changed, with the dependent lengths and checksums either corrected or left stale, and optionally grown, shrunk, truncated or padded. The change is chosen by a rule, one for each stream ID, loaded by configuration packets on the generator link. The block has no register interface. Everything that verification needs is stated here.

These notes describe release 1.1, which adds the suspend and resume opcode to release 1.0, and release 2.0 (the derivative ``fault_injector_deep``), which has release 1.1's function and ports but stores up to 256 frames instead of 16. Each place where release 1.0 or 2.0 behaves differently says so.

Ports
-----

========================= ===== ===== ========== ==========================================================
Port                      Dir   Width Clock      Description
========================= ===== ===== ========== ==========================================================
``gen_clk``               in    1                Generator clock, 1.000 ns
``gen_rst_n``             in    1     async      Generator-domain reset, active low
``rx_valid``              in    1     gen_clk    Beat offered
``rx_ready``              out   1     gen_clk    Beat accepted when ``rx_valid`` is also high
``rx_data``               in    512   gen_clk    Frame bytes, byte 0 in bits 7:0
``rx_keep``               in    64    gen_clk    Byte enables, read on the last beat only
``rx_last``               in    1     gen_clk    Last beat of a frame or packet
``rx_stream``             in    8     gen_clk    Stream ID, read on the first beat
``port_clk``              in    1                Port clock, 0.941 ns
``port_rst_n``            in    1     async      Port-domain reset, active low
``tx_valid``              out   1     port_clk   Beat offered
``tx_ready``              in    1     port_clk   Beat taken when ``tx_valid`` is also high
``tx_data``               out   512   port_clk   Frame bytes, byte 0 in bits 7:0
``tx_keep``               out   64    port_clk   Byte enables, all ones except on the last beat
``tx_last``               out   1     port_clk   Last beat of a frame
``scan_enable``           in    1                Scan shift enable, 0 in functional mode
``scan_mode``             in    1                Scan test mode, 0 in functional mode
``scan_in``               in    16               Scan chain inputs
``scan_out``              out   16               Scan chain outputs
========================= ===== ===== ========== ==========================================================

A transfer takes place on a rising clock edge at which valid and ready are both high. Valid may rise without waiting for ready, and once valid is high the beat must be held until it is taken. ``rx_ready`` comes straight from a flip-flop, gated by ``gen_rst_n``. ``tx_valid``, ``tx_data``, ``tx_keep`` and ``tx_last`` come straight from flip-flops, and ``tx_valid`` is gated by ``port_rst_n``.

Beat format
-----------

Byte ``k`` of a beat is carried in bits ``8k+7:8k`` of the data bus and is enabled by bit ``k`` of the keep bus. Byte 0 is the first on the wire. A frame of L bytes takes ceil(L / 64) beats, and every beat but the last carries 64 bytes. Frames carry no FCS, because the MAC appends it.

On ``rx``, the keep bus is read on the last beat only, and is expected to be contiguous from byte 0. The byte count of the last beat is the number of ones that run from bit 0 up to the first zero, so a keep of ``0x00FF`` gives 8 bytes, and so does ``0xF0FF``. A frame whose last beat has keep bit 0 low is malformed and is dropped whole, like an oversize frame. On the other beats the keep bus is ignored and all 64 bytes are taken.

On ``tx``, ``tx_keep`` is all ones except on the last beat, where it is contiguous from byte 0 and holds from 1 to 64 ones. Bytes that ``tx_keep`` does not enable are zero.

Frames are 1 to 9,216 bytes long on ``rx``. A frame of more than 9,216 bytes (145 beats or more) is dropped whole, and nothing of it reaches ``tx``. Its first 144 beats are admitted like those of any frame, and can wait in the input skid buffer for space, with ``rx_ready`` low. Once none waits, ``rx_ready`` is high from the third ``gen_clk`` edge after the 145th beat is taken, and the remaining beats are taken and discarded up to ``rx_last``. A frame leaves on ``tx`` with 1 to 9,280 bytes.

Configuration packets
---------------------

A configuration packet is a one-beat packet (``rx_last`` high on its first beat) whose bytes 12 and 13 hold the EtherType 0x88B5. It is consumed by the block and never appears on ``tx``. Its ``rx_stream`` is not read.

===== ============ ==========================================================
Byte  Name         Meaning
===== ============ ==========================================================
0-11  addresses    Not read
12-13 EtherType    0x88B5
14    opcode       0x01 writes a rule, 0x02 clears a rule, 0x03 suspends or resumes every rule (release 1.1)
15    index        Rule number, 0 to 255; not read for opcode 0x03
16-39 rule         The 24 rule bytes for opcode 0x01, rule byte 0 first
16    suspend      For opcode 0x03: bit 0 set suspends every rule, clear resumes them; bits 7:1 reserved (release 1.1)
===== ============ ==========================================================

A write needs at least 40 bytes, a clear at least 16 and a suspend or resume at least 17. A packet with another opcode, or shorter than its opcode needs, is malformed. A suspend or resume packet with any of bits 7:1 of byte 16 set is malformed too, so that a later use of these bits cannot change what a packet written today does. A malformed configuration packet is discarded and changes nothing. Bytes after the last one that an opcode reads are not read. A packet of two beats or more whose bytes 12 and 13 hold 0x88B5 is an ordinary frame, and it is edited and sent like any other.

A write stores the rule and marks it valid. A clear marks the rule invalid. A rule written or cleared by a packet applies to every frame whose first beat follows that packet on the link, and to no frame before it. When two packets address the same rule, the later one wins. A generator reset marks all 256 rules invalid. A port reset leaves them as they are.

Suspend and resume (release 1.1). A suspend packet (opcode 0x03, byte 16 = 0x01) suspends every rule at once and a resume packet (opcode 0x03, byte 16 = 0x00) resumes them, with the rules kept as they are. Like a rule write, a suspend or resume applies to every frame whose first beat follows the packet on the link, and to no frame before it, so all streams change together at one frame boundary. While the rules are suspended every frame leaves unchanged, exactly as when its rule's enable bit is low. Rules can be written and cleared while the rules are suspended; nothing of them shows until the rules are resumed, and then each applies as it was last written, or not at all if it was cleared. A suspend while suspended, and a resume while not suspended, change nothing. A generator reset resumes the rules; a port reset leaves them suspended or not, as they were (see resets).

Release 1.0 has no opcode 0x03: there a packet with opcode 0x03 is malformed and discarded, whatever its length and byte 16. A generator that never sends opcode 0x03 therefore sees the same behaviour from both releases.

Rules
-----

A frame's rule is the one whose number equals ``rx_stream`` on the frame's first beat. A frame leaves unchanged when its rule is invalid, has the enable bit low or a reserved bit set, or does not select the frame (see frame selection below), and in release 1.1 also when the rules are suspended.

====== ====== ========== ================================================================================
Byte   Bits   Name       Meaning
====== ====== ========== ================================================================================
0      0      enable     1 applies the rule
0      1      correct    1 corrects dependent lengths and checksums, 0 leaves them stale
0      2      add        0 sets the field to ``value``, 1 adds ``value`` to it
1      4:0    field      Field code, from the table below
2-3           value      16-bit value, byte 2 the most significant
4      2:0    realign    0 none, 1 insert, 2 delete, 3 truncate, 4 pad, 5 to 7 none
5      2:0    boundary   Insert or delete position, from the table below; truncate and pad do not read it
6      6:0    count      Bytes to insert or delete, 0 to 64; a larger count acts as 64
8-9           length     Truncate or pad length in bytes, byte 8 the most significant
10-11         min_length Smallest received length to which the rule applies, 0 for no limit
12-13         max_length Largest received length to which the rule applies, 0 for no limit
14-15         offset     Byte offset in the frame of the first of the four matched bytes
16-19         match      Four bytes compared with frame bytes ``offset`` to ``offset`` + 3
20-23         mask       Bits of ``match`` that are compared, 0 for none
====== ====== ========== ================================================================================

Multi-byte values are big-endian, so byte 10 is the most significant byte of ``min_length``, byte 16 is compared with frame byte ``offset`` and byte 20 is its mask.

The remaining bits (bits 7:3 of byte 0, 7:5 of byte 1, 7:3 of bytes 4 and 5, bit 7 of byte 6, and byte 7) are reserved and must be zero. A rule with any reserved bit set is not applied, so that a later use of these bits cannot change what an older rule does.

Frame selection. An enabled rule applies only to the frames that pass both of its filters. A frame that fails either leaves unchanged, exactly as when the enable bit is low.

- Length window. Let L be the received length in bytes. The frame passes when ``min_length`` <= L and, unless ``max_length`` is 0, L <= ``max_length``. A ``min_length`` above a nonzero ``max_length`` passes no frame.
- Header match. For k from 0 to 3, match byte k passes when its mask byte is 0, or when frame byte ``offset`` + k lies inside the header window and inside the frame (``offset`` + k < ``HEADER_BYTES`` and ``offset`` + k < L) and agrees with match byte k in every bit that the mask byte sets. The frame passes when all four match bytes pass. Frame bytes are taken as received. A rule whose mask is all zero therefore matches every frame, and one whose masked bytes lie beyond the window matches none.

With the reserved bits and bytes 10 to 23 all zero an enabled rule applies to every frame. Before these fields were defined, bytes 10 to 23 and the reserved bits could hold any value, so a rule written for that earlier definition with any of them nonzero now selects fewer frames or none.

Field codes. Outer headers are the first IPv4 or IPv6 header of the frame and the UDP or TCP header after it. Inner headers follow a VXLAN or GENEVE tunnel header.

====== ================================ ======= ===============================================
Code   Field                            Width   Where
====== ================================ ======= ===============================================
0      none                                     No field is edited
1      802.3 length                     16      Type/length field below 0x0600, after the tags
2      IPv4 IHL                         4       Low nibble of IPv4 byte 0
3      IPv4 total length                16      IPv4 bytes 2-3
4      IPv4 fragment offset             13      Low 13 bits of IPv4 bytes 6-7
5      IPv6 payload length              16      IPv6 bytes 4-5
6      UDP length                       16      UDP bytes 4-5
7      TCP data offset                  4       High nibble of TCP byte 12
8      TCP urgent pointer               16      TCP bytes 18-19
9      GENEVE option length             6       Low 6 bits of GENEVE byte 0
10-16  inner fields                             As codes 2 to 8, in the inner headers
17-31  none                                     No field is edited
====== ================================ ======= ===============================================

Boundaries for insert and delete:

===== ===================== ==================================================
Code  Boundary              Position
===== ===================== ==================================================
0     L3 start              First byte after the Ethernet, VLAN and MPLS headers
1     L4 start              First byte after the outer IPv4 or IPv6 header
2     L4 payload            First byte after the outer UDP or TCP header
3     tunnel payload        First byte after the VXLAN or GENEVE header
4     inner L3 start        First byte after the inner Ethernet and VLAN headers
5     inner L4 start        First byte after the inner IPv4 or IPv6 header
6     inner L4 payload      First byte after the inner UDP or TCP header
7     none                  No insert or delete
===== ===================== ==================================================

Header window and parsing
-------------------------

Only the first ``HEADER_BYTES`` bytes of a frame are parsed (96 in this build, set at synthesis between 64 and 128). A header is recognized only when it lies wholly inside both the window and the frame, and when every header before it was recognized. A field or boundary is present only when its header is recognized. When a VLAN tag or an MPLS label is not recognized, there is no L3 start. The parser follows this order:

- Ethernet: 14 bytes. Up to two VLAN tags follow, each recognized by a type of 0x8100 or 0x88A8 and 4 bytes long. The type after the tags selects what follows: 0x0800 IPv4, 0x86DD IPv6, 0x8847 or 0x8848 MPLS. A type below 0x0600 is an 802.3 length, and nothing after it is parsed. The L3 start boundary is the byte after the type, or after the last MPLS label.
- MPLS: up to four labels of 4 bytes, ending at the label whose bottom-of-stack bit (bit 0 of label byte 2) is set. The first nibble after it selects IPv4 (4) or IPv6 (6). A stack of more than four labels ends the parse, with no L3 start.
- IPv4: version 4, IHL of 5 or more, and 4 x IHL bytes. The protocol selects UDP (17) or TCP (6). L4 is parsed only when the fragment offset and the more-fragments flag are both zero.
- IPv6: version 6 and 40 bytes. The next header selects UDP (17) or TCP (6). Extension headers are not parsed.
- UDP: 8 bytes. In the outer headers, destination port 4789 selects VXLAN and 6081 selects GENEVE.
- TCP: data offset of 5 or more, and 4 x data offset bytes.
- VXLAN: 8 bytes, then an inner Ethernet header.
- GENEVE: 8 + 4 x option length bytes, version 0. An inner Ethernet header follows only when the protocol type (bytes 2-3) is 0x6558.
- Inner Ethernet: 14 bytes and at most one VLAN tag, recognized by a type of 0x8100 or 0x88A8, then inner IPv4 or IPv6, then inner UDP or TCP. No further tunnel is parsed.

A field that is not present is never written. When the chosen field is not present the frame keeps its fields, and the realignment still applies. When the boundary of an insert or delete is not present, or lies beyond the end of the frame, the frame is not realigned.

Checksums
---------

Four checksums are known to the block: the outer and inner IPv4 header checksums and the outer and inner UDP or TCP checksums. A checksum is present when its header is recognized. A UDP checksum received as zero means that none was computed, over IPv4 and over IPv6 alike. It is not present, and stays zero in both modes.

Edits
-----

An enabled rule that selects the frame makes one field edit and one realignment, each of which may be empty. Both are defined on the frame as received.

Field edit. With ``add`` clear the field is set to the low bits of ``value``. With ``add`` set, ``value`` is added to the field modulo 2 to the power of its width. Bits of the same bytes outside the field keep their received values.

Realignment. Let L be the received length and E the boundary's position.

- Insert: ``count`` zero bytes are placed before byte E. E may equal L.
- Delete: bytes E to E + ``count`` - 1 are removed, and the removal stops at the end of the frame.
- Truncate: when ``length`` is at least 1 and less than L, the frame is cut to ``length`` bytes. Otherwise nothing changes.
- Pad: when ``length`` is more than L, zero bytes are appended up to ``length``, and a ``length`` above 9,216 acts as 9,216. Otherwise nothing changes.

Stale mode (``correct`` clear). Only the chosen field and the realignment change the frame. Every other byte keeps its received value, so lengths and checksums are stale.

Correct mode (``correct`` set). The chosen field is written exactly as in stale mode, and is never corrected. The other fields are then made to agree with the edited frame:

- Each present span length other than the chosen field is corrected by the bytes that the realignment adds to or removes from its span. The span lengths and their spans, counted from the received fields, are: the 802.3 length (from the byte after the field), IPv4 total length (from the IPv4 header's first byte), IPv6 payload length (from the byte after the 40-byte header) and UDP length (from the UDP header's first byte), outer and inner. Let a span run from S to S + length. An insert at E adds ``count`` when S < E <= S + length, and a pad adds its bytes when S < L <= S + length. The 802.3 length and the IPv6 payload length count from the byte after their own header, so for them the start is inside the span: an insert at E = S and a pad of a frame of L = S bytes add their bytes too. A delete or a truncation removes the bytes of its range that lie inside the span. The result is taken modulo 2 to the power of 16.
- Each present checksum is then computed afresh over the edited frame, as a receiver checks it, with the checksum field itself taken as zero. Inner checksums are computed first, since the outer UDP or TCP checksum covers them.

  - The IPv4 header checksum covers 4 x IHL bytes from the header's first byte, with the IHL as received even when the IHL is the chosen field.
  - A UDP checksum covers the UDP length's value (as edited) from the UDP header's first byte, plus the pseudo-header of source address, destination address, protocol 17 and that UDP length (IPv6: the 32-bit upper-layer length and next header 17).
  - A TCP checksum covers the bytes from the TCP header's first byte up to the end of the IP packet that the edited IPv4 total length or IPv6 payload length gives, plus the pseudo-header with that TCP length.
  - Bytes of the coverage that lie beyond the end of the edited frame count as zero. A UDP checksum that comes out as 0x0000 is sent as 0xFFFF. TCP and IPv4 header checksums are sent as computed.

The positions of headers are those of the received frame, moved by the realignment. The frame is not parsed again after the edit, so an edited IHL, data offset or option length does not move any header.

When a delete removes the first byte of a header, the checksum of that header (its IPv4 header checksum, or its UDP or TCP checksum) is left as received, and its fields are not looked for at their moved places. Span lengths are still corrected by the rule above, written at their received places, and lost if their bytes are removed. When the IP header's first byte is deleted and the UDP or TCP header survives, the IP packet is taken to start at the delete position, with the IP lengths of the edited frame, after the field edit and the span-length correction. The pseudo-header of every UDP or TCP checksum takes the source and destination addresses as received, even when a delete has removed them. A write to a byte that the realignment removes is lost with that byte.

Order, storage and flow control
-------------------------------

Frames leave in the order in which they arrived. Configuration packets and dropped frames leave nothing. The block stores up to 16,384 bytes of frames as 256 beats of 64 bytes, and up to 16 frames (256 frames in release 2.0). A beat is accepted only while it fits: the buffer must have a free beat for it after every beat already accepted, and the frame store must have room for one more frame after every frame already accepted. A dropped frame's beats free their space when the drop is decided. When either store is full, ``rx_ready`` is low until the MAC has taken enough. A frame is sent only once its last beat has been stored, so a frame is never started on ``tx`` and then held for lack of data from ``rx``.

With the MAC always ready, frames that do not grow keep ``rx_ready`` high under any mix of lengths from 64 to 9,216 bytes, as long as no more than 16 frames wait at once. Behind a 9,216-byte frame, about 140 one-beat frames can arrive while it drains, so a run of short frames after a jumbo fills the 16 frame entries and ``rx_ready`` falls until they leave. With a MAC paced at line rate, the MAC is never left idle once a complete frame's first beat can have reached it, as the latency below gives.

Release 2.0 holds a frame entry for every buffer beat. Every stored frame holds at least one beat, so the frame count never limits before the buffer does, and only buffer space holds ``rx_ready`` low. With the MAC always ready, a 9,216-byte frame followed by 150 frames of 60 bytes keeps ``rx_ready`` high throughout, and with a MAC paced at line rate one 9,216-byte frame and twenty 60-byte frames a round keep the MAC at line rate.

Latency. With no frame ahead, the first beat of a frame is taken by an always-ready MAC within 11 ``port_clk`` cycles of the ``gen_clk`` edge that writes its last beat into the buffer, at the worst clock phase, and within 12 when a delete acts on the frame. In release 2.0 the frame's entry is read from a macro first, which adds one cycle: 12, and 13 when a delete acts. A frame whose pad carries a corrected UDP length, IPv4 total length or IPv6 payload length past 0xFFFF to an end inside the received frame has one stored beat read before it, which adds one cycle (12 in releases 1.0.1 and 1.1.1, 13 in releases 2.0.1 to 2.2.1), and two when the inner level of a tunnel is so corrected and the outer checksum covers the inner one (13 and 14). While the buffer and the frame entries have room, the write takes place exactly 17 ``gen_clk`` cycles after the edge at which the last beat is taken on ``rx``, because the generator-side pipeline never stalls. When a store is full, an accepted beat can wait in the input skid buffer, and the write comes later.

An insert adds up to 64 bytes, so a frame can need one more beat on ``tx`` than on ``rx``, and a pad can add many. Such edits use ``port_clk`` cycles that are not available to the next frame.

Resets
------

Both resets may be asserted and released at any time, without regard to their clocks, and the block synchronizes both edges. From the assertion of either reset until ``rx_ready`` has risen after it, both clocks must run, and ``port_clk``'s period must be at most 1.5 times ``gen_clk``'s. A reset must stay asserted for at least 2 cycles of its own clock. At power-up both resets must be asserted together for at least 8 cycles of the slower clock.

Generator reset alone (``gen_rst_n`` low, ``port_rst_n`` high):

- ``rx_ready`` falls as soon as ``gen_rst_n`` falls, before the next edge.
- All 256 rules become invalid, and in release 1.1 the rules are resumed: after the reset, a rule that is written applies to the next frame of its stream, with no resume packet.
- The frame being sent on ``tx`` when ``gen_rst_n`` falls leaves whole. A frame is being sent from the edge at which the MAC takes its first beat, so a frame whose first beat ``tx_valid`` offers and the MAC has not taken is a waiting frame. The frames taken whole on ``rx`` before the fall and not yet started on ``tx`` are the waiting frames. The oldest of them leave, whole and in their order with none skipped, and all later ones are dropped, as is a frame that was open on ``rx``. At most 12 waiting frames are kept. They are the frames that the port side had started to read by the third ``port_clk`` edge after the fall, so their number depends on the MAC and on the gaps between the frames as they arrived. Releases 1.0 and 1.1 keep frames by the same rule.
- With ``tx_ready`` held low from 64 ``port_clk`` cycles before ``gen_rst_n`` falls until after the third ``port_clk`` edge that follows, and no frame open on ``tx``, at least 6 frames are kept, provided that the 6 oldest waiting frames were each taken whole on ``rx`` at least 64 ``port_clk`` cycles before the fall and are one beat long on ``rx`` and on ``tx``.
- After ``gen_rst_n`` rises, ``rx_ready`` stays low until the port side has dropped the stored frames, and then rises. This takes at most 300 ``port_clk`` cycles plus the time that the MAC needs to take the frame being sent and the kept frames.
- The generator must restart with the first beat of a new frame. A beat offered in the first cycle after ``gen_rst_n`` rises waits for ``rx_ready`` and is then taken as such.

Port reset alone (``port_rst_n`` low, ``gen_rst_n`` high):

- ``tx_valid`` falls as soon as ``port_rst_n`` falls. The frame being sent is cut, and the MAC must drop an open frame on ``port_rst_n``.
- ``rx_ready`` falls within 4 ``gen_clk`` cycles. Every frame accepted and not yet sent is dropped. A frame that is open on ``rx`` is dropped too: once ``rx_ready`` rises again, its remaining beats are taken and discarded up to ``rx_last``, and none of them is parsed or read as a configuration packet.
- Configuration packets that were accepted before ``rx_ready`` fell take effect, and the rules are kept. In release 1.1 the rules also stay suspended or not, as the last suspend or resume packet accepted before ``rx_ready`` fell left them, so frames accepted after the port reset are still left unchanged while suspended.
- ``tx_valid`` stays low until frames accepted after the reset are ready. ``rx_ready`` rises again after ``port_rst_n`` rises and the flush ends, within 300 ``port_clk`` cycles.

Overlapping resets (both low at once, for any time, in any order of the four edges), in release 2.1:

- ``rx_ready`` falls as soon as ``gen_rst_n`` falls, or within 4 ``gen_clk`` cycles of ``port_rst_n`` if that falls first, and ``tx_valid`` falls as soon as ``port_rst_n`` falls.
- Until ``port_rst_n`` falls, a generator reset that came first acts as it does alone: the frame being sent and the kept waiting frames may leave. The frame being sent when ``port_rst_n`` falls is cut, and every frame accepted and not yet sent is dropped, a frame open on ``rx`` included. None of them is sent later, and no frame is sent twice.
- All 256 rules become invalid and are resumed, as after a generator reset alone, whatever configuration packets were accepted before.
- ``rx_ready`` stays low until both resets are released and the flush has ended, and rises within 300 ``port_clk`` cycles of the later release. No frame is kept past the port reset, so this does not depend on the MAC. ``tx_valid`` stays low until frames accepted after both releases are ready.
- The generator must restart with the first beat of a new frame. A beat offered in the first cycle after the later release waits for ``rx_ready`` and is then taken as the first beat of a new frame.

Resets that do not overlap act one after the other, each as it does alone on the state that the earlier one left. Releases 1.0, 1.1 and 2.0 meet these rules only when both resets are asserted together for at least 8 cycles of the slower clock, in any order of the four edges, or are separated by at least one cycle of the slower clock, and when every reset is held for at least 8 cycles of the slower clock; the release history gives the errata (E-1 and E-2).

Both resets together clear all state, and in release 1.1 resume the rules. A reset of one domain alone never zeroes the pointers that cross between the clocks. Those are zeroed only while both resets are asserted.

Scan
----

In functional mode ``scan_enable`` and ``scan_mode`` must be held low. In shift mode both are high and both clocks run at 200 MHz. The 16 scan chains run from ``scan_in[i]`` to ``scan_out[i]``, and each holds the flip-flops of one clock domain only. Because the scan flip-flops have only an inverted output, a chain may invert the data that it shifts. The chain lengths and their order are listed in the integration notes.
