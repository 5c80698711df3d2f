Interface
=========

Kirkcaldy-VPF (``vpf_top``) is the stream prefetch and buffer unit of one vector core.
It answers 64-byte sector loads on two load ports from a buffer of 1,024 sectors in eight banks, fetches missing sectors from eight memory channels, and runs prefetch streams ahead of the core from descriptors.
This document gives everything that can be seen at its ports and registers.
Every time is in cycles of ``clk`` unless a ``pclk`` time is named, and a cycle is numbered by the rising edge that ends it.
A transfer on a valid/ready port takes place at a rising edge at which both ``valid`` and ``ready`` are 1.
While ``valid`` is 1 and ``ready`` is 0 the sender holds ``valid`` and its data.

Addresses and banks
-------------------

Addresses are 48-bit byte addresses, and the addresses of stream and gather elements wrap modulo 2\ :sup:`48`.
A sector is 64 aligned bytes, and its sector address is ``addr[47:6]``.
Bank ``b`` owns every sector with ``addr[8:6] == b`` and fetches it on channel ``b``.
Within a bank each sector has one place, its slot ``addr[15:9] ^ {addr[16], addr[22:17]}``, so two sectors of one bank with the same slot replace each other.
Two arrays 64 KB apart therefore use slots half the buffer apart, except where adding 64 KB carries into ``addr[22:17]``.
Across a 4 MB boundary the slot order is mirrored: the 512-byte block at ``addr[15:9] == x`` in the 64 KB below it and the one at ``127 - x`` in the 64 KB above it share a slot, so a stream whose window crosses the boundary replaces its own sectors, and two arrays 64 KB apart on either side of it replace each other's.
The buffer holds read-only copies of memory: nothing in the unit writes memory, and the content of a sector is whatever its channel delivers.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 909 ps
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - reset of the ``clk`` domain, active low
   * - ``ldN_req_valid``, ``ldN_req_ready``
     - in, out
     - 1
     - ``clk``
     - load request handshake, N = 0, 1
   * - ``ldN_req_data``
     - in
     - 64
     - ``clk``
     - load request, see below
   * - ``ldN_rsp_valid``, ``ldN_rsp_ready``
     - out, in
     - 1
     - ``clk``
     - load response handshake
   * - ``ldN_rsp_data``
     - out
     - 512
     - ``clk``
     - the sector, byte ``k`` in bits ``8k+7:8k``
   * - ``ldN_rsp_tag``
     - out
     - 8
     - ``clk``
     - the request's tag
   * - ``desc_valid``, ``desc_ready``
     - in, out
     - 1
     - ``clk``
     - descriptor handshake
   * - ``desc_data``
     - in
     - 128
     - ``clk``
     - stream descriptor, see below
   * - ``chN_req_valid``, ``chN_req_ready``
     - out, in
     - 1
     - ``clk``
     - channel request handshake, N = 0 to 7
   * - ``chN_req_data``
     - out
     - 56
     - ``clk``
     - channel request, see below
   * - ``chN_fill_valid``, ``chN_fill_ready``
     - in, out
     - 1
     - ``clk``
     - fill handshake
   * - ``chN_fill_data``
     - in
     - 512
     - ``clk``
     - the sector's content
   * - ``chN_fill_tag``
     - in
     - 8
     - ``clk``
     - the request tag of the request that the fill answers
   * - ``chN_qlevel``
     - in
     - 4
     - ``clk``
     - the channel's queue level, 0 to 15
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - asynchronous
     - reset of the ``pclk`` domain, active low
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - byte address, bits 1:0 ignored
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - ``pclk``
     - APB4 control
   * - ``apb_pwdata``, ``apb_pstrb``, ``apb_pprot``
     - in
     - 32, 4, 3
     - ``pclk``
     - write data, byte strobes; ``apb_pprot`` is ignored
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - out
     - 32, 1, 1
     - ``pclk``
     - read data, wait and error
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 48
     -
     - one bit a scan chain; ``scan_out`` is 0 until the chains are stitched

Load ports
----------

.. list-table:: ``ldN_req_data``
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 47:0
     - ``addr``
     - byte address; bits 5:0 are ignored
   * - 55:48
     - ``tag``
     - returned with the response
   * - 59:56
     - ``stream``
     - stream number of an index load
   * - 60
     - ``index``
     - 1 for an index load of a gather stream
   * - 63:61
     -
     - ignored

Every accepted request gets exactly one response, carrying the 512 bits of its sector and the request's tag.
Responses can come in any order, and the unit never compares tags, so a tag can be reused at any time.
``ldN_rsp_ready`` is an ordinary handshake ready: while it is 0 the response on the port is held.

A request whose sector is buffered is a hit.
A hit is answered 6 cycles after its request's transfer when ``ldN_rsp_ready`` is 1, or 7 cycles after it when it was held for a bank collision (below).
A request whose sector is not buffered is a miss, and is answered after its sector's fill, at least 6 cycles after the fill's transfer.

For verification, each fill settles 32 cycles after its transfer, or 128 cycles after it when a load for another sector of its slot, or of the slot of the bank's fill before it, waits for its response at some time from the transfer on: a fill waits behind at most one other, each waits at most 8 cycles for the arrays before the ports stop for it (below), and each waits at most 48 cycles for the miss responses of the sector that it replaces.
A request counts as a hit when its sector's fill has settled by the request's transfer, no later fill for the same bank and slot has been transferred by then (a fill transferred at the request's own edge counts), and no ``rst_n`` reset lies between.
The hit latency is then at most 7 cycles while ``ldN_rsp_ready`` stays 1 from the request until the response.

``ldN_req_ready`` is 0, and no request is accepted, in these cases:

.. list-table::
   :header-rows: 1

   * - Cause
     - Ports
     - Duration
   * - the other port's request of the previous transfer was for the same bank and this port's request is held
     - the held port
     - one cycle
   * - a fill has waited 8 cycles for its bank's arrays
     - both
     - three cycles
   * - a miss response has waited 16 cycles for a return cycle
     - its port, then both
     - its port until every earlier response for that port has left its response register, then both for two cycles; the port stays stopped until it has taken a miss response from that bank and that bank has no other miss response for it waiting for a return cycle
   * - some bank has 8 or fewer free in-flight entries
     - both
     - until every bank has more
   * - the port has requests to replay (below)
     - that port
     - until they are sent
   * - ``rst_n`` reset
     - both
     - see Resets

When both ports' requests accepted or replayed at one edge are for one bank, port 0's request is served and port 1's is held for one cycle, unless one of them was itself held, in which case the held request is served.
A request is held at most once, so the hit latency is 6 or 7 cycles.

A hit response that would meet a full response register (``ldN_rsp_valid`` 1 and ``ldN_rsp_ready`` 0) is not lost.
The unit replays its request, looking it up again, and answers it later, as a hit or a miss.
Replayed responses are left out of the hit latency.
A miss response that would meet a full response register is kept in its bank and sent again later, so it is never lost.
A fill waits up to 48 cycles for the miss responses of the sector that it replaces, then replaces it.
A miss response still to send then waits for its sector to be fetched again, its wait for a return cycle resumes where it stopped, and a port stopped for that bank stays stopped.
Miss responses can be answered at one a cycle on each port.

Descriptors
-----------

.. list-table:: ``desc_data``
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 47:0
     - ``base``
     - byte address of element 0
   * - 79:48
     - ``stride``
     - signed distance in bytes from one element to the next (strided streams)
   * - 81:80
     - ``size``
     - element size, 1 << ``size`` bytes
   * - 97:82
     - ``length``
     - number of elements; 0 ends the stream without starting one
   * - 98
     - ``gather``
     - 1 for a gather stream
   * - 102:99
     - ``stream``
     - stream number, 0 to 7
   * - 127:103
     -
     - ignored

A descriptor starts stream ``stream``.
If that stream number is active, its stream ends when the descriptor is accepted and the new one takes the number.
A descriptor with a stream number of 8 or more is accepted and ignored.
``desc_ready`` is 0 while a descriptor is being set up, for at most 4 cycles after each accepted descriptor, and during reset.

A strided stream covers the elements ``base + i * stride`` for ``i`` from 0 to ``length - 1``.
It uses only the address of each element, and ``size`` serves gathers.
When ``|stride|`` is 64 or more it prefetches the sector of each element in turn.
When ``|stride|`` is less than 64 it prefetches every sector from the first element's to the last element's, in the direction of the stride.
The stream ends once it has issued its last prefetch.
Each prefetch goes to the bank that owns its sector.
A bank drops a prefetch whose sector is buffered or already requested, so a prefetch reaches the channel at most once while its sector stays in the unit.
A bank sends its waiting prefetch requests lowest in-flight entry first, not in the order issued, and a waiting prefetch has no bound on its wait.

A stream keeps at most ``distance`` prefetches outstanding.
A prefetch stops being outstanding when the bank reports what became of it: used (the first demand hit on its sector), late (a demand for it arrived before its fill), unused (its sector was replaced before any demand) or dropped.
An unused report shortens the stream's distance by one sector and a late report lengthens it by one, within ``DIST_MIN`` and ``DIST_MAX``.
A new stream starts at ``DIST_START`` unless the stride history table holds a distance learnt by an earlier stream with the same stream number and stride, whose last address the new base continues.
A learnt distance is limited to ``DIST_MIN`` and ``DIST_MAX``, while ``DIST_START`` is used as written, and those limits apply to a stream started at it from its first distance change.
Reports that belong to an ended stream change no stream's credit or distance, even after its number has been given to a new stream, as long as fewer than 256 descriptors have used that number since.

A gather stream (``gather`` 1) takes its indices from index loads: load requests with ``index`` 1 and ``stream`` equal to the gather stream's number.
When the response of such a load is transferred while the gather stream is active, its sector is read as sixteen 32-bit unsigned indices, index ``j`` in bits ``32j+31:32j``.
The stream takes the first ``min(16, remaining)`` of them, in order, and prefetches the sector of ``base + index * (1 << size)`` for each.
It handles four indices a cycle and sends one prefetch for indices of one group of four that fall in one sector.
It sends at most one gather prefetch a cycle to each bank, so a group whose sectors differ but share a bank takes a cycle for each.
When index sectors arrive faster than they can be expanded, an index sector that finds the expander's buffer full is dropped and counted once in ``GATHER_DROPPED``, and the stream still takes its indices.
A gather prefetch that finds its bank's 2-entry gather queue full is dropped and counted in ``GATHER_DROPPED``.
A gather stream ends when it has taken ``length`` indices.
A stream is active from 5 cycles after its descriptor's transfer until it ends.
Index loads for a stream number that is not an active gather stream are ordinary loads.
An ordinary index sector never takes the expander's buffer, except on port 0 at the edge at which a descriptor on its stream number ends that number's gather stream.
Such a sector can still take the buffer, so an index sector of another gather stream that port 1 transfers at the same edge can be dropped and counted.
An index load is answered like any other load.

Channels
--------

.. list-table:: ``chN_req_data``
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 41:0
     - ``sector``
     - sector address, ``addr[47:6]``
   * - 42
     - ``prefetch``
     - 1 for a prefetch, 0 for a demand
   * - 47:43
     -
     - 0
   * - 55:48
     - ``rtag``
     - request tag, below 40

A bank sends at most one request at a time for each sector that it does not hold.
A sector can be requested again after its fill: when a fill replaces a sector whose miss responses have not all been sent within the 48 cycles that the fill waits for them, the bank requests that sector again as a demand and answers those requests after the new fill.
The channel must answer every request with exactly one fill, carrying the request's ``rtag`` on ``chN_fill_tag``.
Fills may come in any order and at any time after their request.
A request tag is not reused until its fill has been transferred.
A fill whose tag belongs to no outstanding request is accepted and discarded, and counted in ``STALE_FILLS``.
``chN_fill_ready`` is 0 while the bank's fill intake is full, which can last while demand keeps the arrays busy or a fill waits for miss responses, and during reset.

Demand requests go to the channel ahead of prefetch requests.
No prefetch request is newly presented on a channel from the second cycle after ``chN_qlevel`` is sampled above ``QLEVEL_LIMIT``, and one already presented is held until its transfer.
Demand requests are sent whatever the queue level.
A bank keeps at most 28 prefetches in flight, and 40 requests of both kinds.

Registers
---------

The registers are 32 bits wide at word addresses.
``ID`` and ``STATUS`` are held in the ``pclk`` domain and answer at once.
The others are held in the ``clk`` domain, and an access to one of them takes wait states (``apb_pready`` 0) while it crosses.
At any clock ratio, and also when the access follows another at once, its wait states last at most 4 ``pclk`` cycles plus 6 ``clk`` cycles, and up to 4 ``pclk`` cycles more when it starts within 4 ``pclk`` cycles after ``presetn`` rises.
An access to a ``clk``-domain register while that domain is in reset completes with ``apb_pslverr`` 1 and no effect.
An access to an address that is not in the table, and a write to a read-only register, complete with ``apb_pslverr`` 1 and no effect.
Writes take ``apb_pstrb`` into account byte by byte, and bits that a register does not have read as 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x000
     - ``ID``
     - R
     - 0x5650_4601
     - identification
   * - 0x004
     - ``STATUS``
     - R
     - see meaning
     - bit 0: the ``clk`` domain is in reset
   * - 0x010
     - ``CTRL``
     - RW
     - 0x3
     - bit 0: prefetch enable; bit 1: gather enable
   * - 0x014
     - ``DIST_START``
     - RW
     - 16
     - bits 7:0: distance of a new stream, 1 to 255
   * - 0x018
     - ``DIST_MIN``
     - RW
     - 2
     - bits 7:0: least distance, 1 to 255
   * - 0x01C
     - ``DIST_MAX``
     - RW
     - 128
     - bits 7:0: greatest distance, 1 to 255
   * - 0x020
     - ``QLEVEL_LIMIT``
     - RW
     - 12
     - bits 3:0: prefetches wait while a channel's ``qlevel`` is above this
   * - 0x040
     - ``HITS``
     - R
     - 0
     - demand lookups that hit, replays included
   * - 0x044
     - ``MISSES``
     - R
     - 0
     - demand lookups that missed
   * - 0x048
     - ``DEMAND_SENT``
     - R
     - 0
     - demand requests sent on the channels, including prefetch requests that a demand merged with before they were sent, and sectors requested again
   * - 0x04C
     - ``PF_SENT``
     - R
     - 0
     - prefetch requests sent on the channels
   * - 0x050
     - ``USED``
     - R
     - 0
     - used reports of every bank, ended and gather streams included
   * - 0x054
     - ``LATE``
     - R
     - 0
     - late reports of every bank, ended and gather streams included
   * - 0x058
     - ``UNUSED``
     - R
     - 0
     - unused reports of every bank, ended and gather streams included
   * - 0x05C
     - ``DROPPED``
     - R
     - 0
     - dropped reports of every bank, ended and gather streams included
   * - 0x060
     - ``GATHER_DROPPED``
     - R
     - 0
     - gather prefetches dropped at a full gather queue, and index sectors dropped at a full expander buffer
   * - 0x064
     - ``STALE_FILLS``
     - R
     - 0
     - fills with no outstanding request
   * - 0x068
     - ``DESCRIPTORS``
     - R
     - 0
     - descriptors accepted
   * - 0x06C
     - ``REPLAYS``
     - R
     - 0
     - requests replayed

The counters are 32 bits and wrap.
A read returns the count at a moment during the access.
A distance register written with 0 holds 1.
``DIST_MIN`` must not be written above ``DIST_MAX``.
A new limit can apply as soon as the ``clk`` domain performs the write, during the access's wait states, and applies from 2 cycles after the access completes: ``DIST_START`` to descriptors transferred from then on, ``DIST_MIN`` and ``DIST_MAX`` at each stream's next distance change, ``QLEVEL_LIMIT`` and ``CTRL`` to the next prefetch considered.
With ``CTRL`` bit 0 at 0 no new strided prefetch is issued.
With bit 1 at 0 no gather prefetch is issued, and gather streams take no indices from index sectors.
Prefetches already issued still complete.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - both load ports on one bank in one cycle
     - both accepted, one held one cycle as above
   * - two requests for one sector, on one port or both
     - each answered once with the sector; order free
   * - a demand for a sector whose fill is being written
     - answered with the sector, as a hit or as a miss; never a second channel request
   * - a demand and a prefetch for one sector
     - one channel request in all; the prefetch is reported late if the demand reached the bank while it was in flight, used if the demand hit, dropped if the demand's own request was already in flight
   * - a demand and a fill on one slot
     - the demand is answered with its own sector; a fill waits up to 48 cycles for the miss responses of the sector that it replaces, and a sector replaced before they are sent is fetched again for them
   * - a fill for a tag that is not outstanding
     - accepted and discarded
   * - ``ldN_rsp_ready`` 0 with responses on their way
     - each request is answered once, hits by replay when needed
   * - APB access during a ``clk`` reset
     - ``apb_pslverr`` 1, no effect
   * - limits changed while streams run
     - as under Registers; no stream stops
   * - a descriptor for an active stream number
     - the old stream ends, and its later reports change no stream's credit or distance

Resets
------

``rst_n`` and ``presetn`` are asynchronous inputs, each synchronized in its own domain, so both clocks must run while a reset is asserted.
``presetn`` must be held low for at least 4 ``pclk`` cycles.
The clocks may have any ratio, and ``rst_n`` must be held low for at least 40 ``clk`` cycles and for more than 3 ``pclk`` cycles, so that the APB side sees the ``clk`` reset.

A reset of ``rst_n`` alone clears the ``clk`` domain: every buffered sector, every outstanding request and pending response, every stream, the counters and the limits, which return to their reset values.
Requests accepted before it get no response.
The channel controllers are reset by the same ``rst_n``, so no fill arrives for a request from before the reset.
From at most 6 cycles after ``rst_n`` falls until the logic behind them is out of reset, ``ldN_req_ready``, ``ldN_rsp_valid``, ``desc_ready``, ``chN_req_valid`` and ``chN_fill_ready`` are 0.
They may rise from 6 cycles after ``rst_n`` rises, and all are able to rise no more than 10 cycles after it.
During a ``clk`` reset the APB port keeps working, ``STATUS`` bit 0 reads 1, and accesses to ``clk``-domain registers complete with ``apb_pslverr``.

A reset of ``presetn`` alone clears the APB interface and its crossing logic.
An access in progress is abandoned, and ``apb_pready`` is 0 while ``presetn`` is low and for up to 4 ``pclk`` cycles after it rises.
A write that ``presetn`` cuts short may or may not take effect.
The ``clk`` domain, its limits and counters are not otherwise affected.

Figures
-------

These figures are measured by the testbench at the ports.

``hit_latency``
  The worst number of cycles from a hit request's transfer to its response's transfer, over hits whose ``ldN_rsp_ready`` stayed 1 and that were not replayed.
  The bound is 7.

``prefetch_loop``
  A strided stream with ``distance`` prefetches outstanding waits for a report before it issues its next prefetch.
  When a demand hit on one of its sectors returns that report, the next prefetch enters its bank's prefetch queue at most 8 cycles after the hit is looked up in the bank's arrays.
  Counted as a transfer is, at the edge that samples it, the hit request is transferred at edge ``e``, looked up at edge ``e + 2``, and the next prefetch enters its bank's queue at edge ``e + 8``.
  When that bank has no demand, fill or other prefetch to handle and its channel is ready, ``chN_req_valid`` is first sampled 1 at edge ``e + 11``.
  The loop is measured as ``f - e - 5``, where ``f`` is the first edge at which the next prefetch's ``chN_req_valid`` is sampled 1, with the bank otherwise idle.
  The bound is 8, and the design gives 6.

``hits_per_cycle``
  Hit responses transferred per cycle on both ports together, over the steady phase of a sustained workload.
  The target is at least 1.9.
