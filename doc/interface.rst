Pigfish-VTU interface
=====================

Pigfish-VTU translates the pages touched by one vector load or store at a time. An op names up to 64 elements by a base address, a signed byte stride, an element count and an element size. The unit finds the distinct 4 KiB guest virtual pages that the elements touch, translates each one through the guest and host page tables to a host physical page, and returns one translation per page. This note gives what is seen at the ports and registers. Everything here is observable and is what the testbench checks. The internal structure is in the plan.

The figures assume ``LANES = 4``, the value that is built. ``LANES`` may be 2, 3 or 4, and lane-indexed fields scale with it.

Conventions
-----------

* Cycle numbers count ``clk`` rising edges. Cycle 0 of a transfer is the cycle in which valid and ready are both high at the rising edge that ends it.
* A *page* is a 4 KiB guest virtual page, named by its virtual page number (VPN, address bits 47:12). A *host page* is named by its host physical page number (PPN, 36 bits).
* Every link is valid/ready. A transfer happens in a cycle in which both are high. Once valid is high it stays high, with its payload unchanged, until the transfer. Ready may rise and fall freely. The unit keeps this rule on its outputs and relies on it at its inputs.
* Every output is driven straight from a register. Every input goes straight into a register, except ``xlat_ready`` and ``l2_req_ready``.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - port
     - dir
     - meaning
   * - ``clk``
     - in
     - core clock, 900 ps
   * - ``rst_n``
     - in
     - core reset, active low, asynchronous at the pin
   * - ``req_valid``, ``req_ready``
     - in, out
     - request link
   * - ``req_tag[7:0]``
     - in
     - op tag, returned with each of its translations. The unit only returns the tag, so ops in flight may share one
   * - ``req_vaddr[47:0]``
     - in
     - guest virtual address of element 0
   * - ``req_stride[31:0]``
     - in
     - signed byte distance between consecutive elements
   * - ``req_count[6:0]``
     - in
     - element count, 1 to 64
   * - ``req_esize[1:0]``
     - in
     - log2 of the element size in bytes (1, 2, 4 or 8 bytes)
   * - ``req_store``
     - in
     - 1 for a store, 0 for a load
   * - ``req_user``
     - in
     - 1 for an op of user privilege
   * - ``xlat_valid``, ``xlat_ready``
     - out, in
     - translation link, one beat per transfer
   * - ``xlat_lane_valid[L-1:0]``
     - out
     - lane ``l`` carries a translation
   * - ``xlat_tag[8L-1:0]``
     - out
     - lane ``l``: ``[8l+7:8l]``, the op's tag
   * - ``xlat_page[6L-1:0]``
     - out
     - lane ``l``: ``[6l+5:6l]``, the index of the page in its op
   * - ``xlat_ppn[36L-1:0]``
     - out
     - lane ``l``: ``[36l+35:36l]``, host page, 0 when the lane faults
   * - ``xlat_attr[4L-1:0]``
     - out
     - lane ``l``: ``[4l+3:4l]``, memory attributes, 0 when the lane faults
   * - ``xlat_fault[2L-1:0]``
     - out
     - lane ``l``: ``[2l+1:2l]``, fault code
   * - ``xlat_last[L-1:0]``
     - out
     - lane ``l`` carries the op's last translation
   * - ``ctx_valid``, ``ctx_ready``
     - in, out
     - context link
   * - ``ctx_vmid[15:0]``, ``ctx_asid[15:0]``
     - in
     - virtual machine and address space identifiers
   * - ``ctx_groot[35:0]``
     - in
     - guest-physical page of the guest root table
   * - ``ctx_hroot[35:0]``
     - in
     - host page of the host root table
   * - ``inv_valid``, ``inv_ready``
     - in, out
     - invalidation link
   * - ``inv_kind[2:0]``, ``inv_vmid[15:0]``, ``inv_asid[15:0]``, ``inv_vpn[35:0]``
     - in
     - invalidation kind and operands
   * - ``disp_credit_valid``, ``disp_credit_count[2:0]``
     - out
     - credits returned to vector dispatch
   * - ``l2_req_valid``, ``l2_req_ready``
     - out, in
     - L2 read request link
   * - ``l2_req_addr[47:3]``, ``l2_req_id[2:0]``
     - out
     - 8-byte aligned host physical address, read id
   * - ``l2_rsp_valid``, ``l2_rsp_ready``
     - in, out
     - L2 read response link
   * - ``l2_rsp_id[2:0]``, ``l2_rsp_data[63:0]``, ``l2_rsp_err``
     - in
     - read id, the 8 bytes read (little endian), bus error
   * - ``pclk``, ``presetn``
     - in
     - APB clock (10 ns, asynchronous to ``clk``) and APB reset, active low, asynchronous at the pin
   * - ``apb_psel`` … ``apb_pslverr``
     - 
     - APB4 slave: ``psel``, ``penable``, ``pwrite``, ``paddr[11:0]``, ``pwdata[31:0]``, ``pstrb[3:0]``, ``pprot[2:0]`` in, ``prdata[31:0]``, ``pready``, ``pslverr`` out
   * - ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, in, out
     - scan shift enable and the 16 chains. ``scan_en`` must be 0 in functional operation

Ops and their pages
-------------------

Element ``i`` (0 to count-1) lies at ``a(i) = vaddr + i * stride``, with the sum taken modulo 2^48 and ``stride`` sign-extended. Its size is ``2^esize`` bytes. An element never crosses a page, because it must be aligned to its size.

An op is *malformed* when ``count`` is 0 or above 64, or when any element is misaligned, that is, when ``vaddr`` is not a multiple of the element size, or when ``count`` is above 1 and ``stride`` is not a multiple of it. A malformed op is not looked up. It gets exactly one translation: page 0, fault code 3, marked last.

A well-formed op touches ``P`` distinct pages, numbered by a page index ``k`` from 0 to P-1 in order of first touch.

* When ``|stride|`` is below 4096, consecutive elements are never more than one page apart, so the op touches every page between the pages of its first and last elements. Page ``k`` is ``vpn(a(0)) + k`` for a stride of zero or more, and ``vpn(a(0)) - k`` for a negative stride (modulo 2^36). With ``off`` the page offset of ``a(0)`` (or ``4095 - off`` for a negative stride), ``P = ((off + (count-1) * |stride|) >> 12) + 1``.
* When ``|stride|`` is 4096 or more, every element has its own page. ``P = count`` and page ``k`` is ``vpn(a(k))``.

Each page of a well-formed op gets exactly one translation. Exactly one translation of each op has ``xlat_last`` set, and it is the last one of the op on the port. Within that beat it is the highest-numbered lane of the op. The pages of one op may come in any order and in any number of beats.

Translations
------------

A beat carries one to ``LANES`` translations, in the lanes whose ``xlat_lane_valid`` bit is set. ``xlat_valid`` is high exactly when at least one lane is valid. Lanes of one beat may belong to different ops. Fields of an invalid lane carry no meaning.

.. list-table:: Fault codes
   :header-rows: 1
   :widths: 10 90

   * - code
     - meaning
   * - 0
     - none, ``xlat_ppn`` and ``xlat_attr`` are valid
   * - 1
     - guest-stage fault: an invalid or malformed guest entry, or a guest permission that the op lacks
   * - 2
     - host-stage fault: an invalid or malformed host entry, a guest table page that the host maps without read permission, or a host permission that the op lacks
   * - 3
     - access fault: ``l2_rsp_err`` on any read of the walk, or a malformed op

Page tables
-----------

Guest and host tables have the same format: four levels of 512 eight-byte entries in 4 KiB pages, indexed from level 3 (address bits 47:39) down to level 0 (bits 20:12). The guest tables translate a guest virtual page to a guest-physical page and are themselves held in guest-physical pages. The host tables translate a guest-physical page to a host page and are held in host pages. ``ctx_groot`` and ``ctx_hroot`` name the two root tables.

.. list-table:: Table entry
   :header-rows: 1
   :widths: 14 86

   * - bits
     - field
   * - 0
     - V, valid
   * - 1
     - R, read permission
   * - 2
     - W, write permission
   * - 3
     - U, user permission (guest entries only, ignored in host entries)
   * - 4
     - G, global (guest leaf entries only)
   * - 5
     - L, leaf. At level 0 every valid entry is a leaf and L is ignored
   * - 11:8
     - attributes
   * - 47:12
     - page number, of the next table or of the mapped page
   * - other
     - ignored

An entry with V = 0 ends the walk with a fault of its stage. An entry with L = 1 at level 3 is malformed and faults likewise. A leaf at level 2 maps 1 GiB and a leaf at level 1 maps 2 MiB. A large page is splintered into 4 KiB pages: the mapped page is the leaf's page number with its low 18 (level 2) or 9 (level 1) bits replaced by those of the page being translated.

A nested walk for a guest page ``v`` runs as follows, where the host translation of a guest-physical page ``g`` is a walk of the host tables from ``ctx_hroot``, indexed by the bits of ``g``.

1. Take the guest root ``ctx_groot`` as the guest table page at level 3.
2. Translate the guest table page to a host page. The host leaf must have R = 1, or the walk ends with fault 2.
3. Read the guest entry at that host page, indexed by the bits of ``v`` for this level. On a guest leaf, go to step 4. Otherwise take its page number as the guest table page of the next level and repeat step 2.
4. Translate the guest page that the leaf maps (splintered) to a host page through the host tables. This host leaf is the final host leaf.

A walk makes at most 24 reads. Host translations of guest table pages may be taken from the partial-walk cache, which skips their reads but changes no result. A cache fill that finishes while another is still waiting to be written is dropped, which changes only which table pages are cached. A read answered with ``l2_rsp_err`` ends the walk with fault 3. The first fault met in this order is the one reported.

Result of a successful walk:

* host page: the final host leaf's page number, splintered as above;
* attributes: the guest leaf's attributes OR the final host leaf's attributes;
* permissions: guest R, W and U from the guest leaf, host R and W from the final host leaf;
* global: the guest leaf's G bit.

The permission check of each translation, in this order, gives the first fault that applies:

1. ``req_user`` = 1 and guest U = 0: fault 1.
2. load with guest R = 0, or store with guest W = 0: fault 1.
3. load with host R = 0, or store with host W = 0: fault 2.

A permission fault does not stop the walk's result from being kept in the TLB, and another op with other rights can then use it. A walk fault (fault 1, 2 or 3 found by the walk) is never kept.

The TLB keeps, for each translated 4 KiB guest page, the walk's result under the current VMID and, unless the guest leaf was global, the current ASID. A later op of the same context that touches the page may be answered from the TLB without reads. The TLB is not coherent with the tables: after a table change, software must invalidate (see below) before it relies on the change. The partial-walk cache is tagged by VMID and the TLB by VMID and ASID, so software must give each host table (``hroot``) its own VMID, and each guest table (``groot``) of a VMID its own ASID.

Replacement
~~~~~~~~~~~

The TLB holds a page in bank ``vpn[1:0]``, set ``vpn[8:2]``, in one of 4 ways. The partial-walk cache holds a guest table page in set ``gpa[5:0]``, in one of 4 ways. Both choose the way of a new entry in the same order: the way that already holds the same page (for the TLB, same tag and VMID, and same ASID unless either entry is global), else the lowest-numbered invalid way, else the pseudo-LRU victim. A TLB fill that matches several ways writes the lowest and invalidates the others, so a page is never held twice.

Each set keeps a 3-bit tree. Bit 0 names the less recent pair (0 for ways 0 and 1, 1 for ways 2 and 3), bit 1 the less recent of ways 0 and 1, and bit 2 the less recent of ways 2 and 3. The victim is the less recent way of the less recent pair. A TLB hit, a cache hit and every fill written make their way the most recent. The tree is 0 after reset. Invalidations leave the trees unchanged. The replacement order is visible only through which pages later miss, in the L2 reads and the counters.

Context
-------

The context (``vmid``, ``asid``, ``groot``, ``hroot``) is loaded by a transfer on the context link and holds until the next one. After ``rst_n`` it is all zeros.

A context change is a barrier. After ``ctx_valid`` rises, ``req_ready`` goes low from the second cycle on at the latest, and ``ctx_ready`` rises once no op, walk or sweep is left and ``req_ready`` is low. ``ctx_ready`` is high only in a cycle in which ``req_ready`` is low and was low in the cycle before, and in which ``ctx_valid`` was high two cycles before. Outside the reset sequence, and unless an invalidation transfers meanwhile (``ctx_ready`` then also waits for its sweep), it rises at the latest in the second cycle after the beat that carries the last translation of the earlier ops is accepted, or in the third cycle after ``ctx_valid`` rises if that is later. An op accepted before the context transfer is translated in the old context. The new context applies to ops accepted after the transfer. Dispatch must present ops of the new context only after the transfer. ``ctx_ready`` stays high only in the cycles in which those conditions hold.

Invalidation
------------

.. list-table:: Invalidation kinds
   :header-rows: 1
   :widths: 8 52 20

   * - kind
     - TLB entries removed
     - partial-walk cache
   * - 0
     - all
     - all
   * - 1
     - those of ``inv_vmid``
     - those of ``inv_vmid``
   * - 2
     - non-global entries of ``inv_vmid`` and ``inv_asid``
     - untouched
   * - 3
     - entries of ``inv_vmid`` for the guest mapping that holds ``inv_vpn``, global or not
     - untouched
   * - 4
     - non-global entries of ``inv_vmid`` and ``inv_asid`` for the guest mapping that holds ``inv_vpn``
     - untouched
   * - 5 to 7
     - as kind 0
     - as kind 0

An entry is *for the guest mapping that holds* ``inv_vpn`` when its page lies in the same 4 KiB, 2 MiB or 1 GiB guest mapping as ``inv_vpn``, by the size of the guest leaf that produced the entry. Every splinter of a large guest page therefore goes with one invalidation of any of its pages.

Once ``inv_valid`` is high, ``req_ready`` goes low, and ``inv_ready`` rises only in a cycle in which ``req_ready`` is already low. No op is accepted in the cycle of the invalidation's transfer or after it until its sweep has ended. Ops accepted before the transfer may be translated with entries from before it. Every op accepted after the transfer is translated by walks that start after the sweep, or by entries written after it, with the exception of the A-stepping erratum below. ``inv_ready`` stays low while a sweep runs, so invalidations are handled one at a time. A sweep takes at most 300 cycles.

A-stepping erratum. A walk that began before an invalidation's transfer still writes its result into the TLB, and its host translations of guest table pages into the partial-walk cache, after the sweep. An op accepted after the invalidation can then hit a translation from before it. Software that changes tables and must not see the old translation afterwards has to wait until no walk is in flight (all ops issued before the table change have completed) before it invalidates. The B stepping removes the erratum.

B stepping. When an invalidation transfers while any walk is in flight, the unit suppresses fills until no walk is in flight. A walk is in flight from its start until its result has reached every op that waits on it and its fill step has ended, and a partial-walk cache fill that still waits to be written counts as a walk in flight. While fills are suppressed:

* Each walk result is delivered, as a translation or a fault, to every op that waits on it. All these ops were accepted before the transfer, because no op joins a walk begun before it.
* No result is written into the TLB, and no host translation of a guest table page into the partial-walk cache.
* No walk starts, and missed pages stay marked.

Suppression ends in the first cycle in which no walk is in flight, and a walk can start in the next cycle, with its first read 6 cycles later at the earliest. Because no walk starts while it lasts, it only waits for the walks in flight at the transfer. These make no cache lookup until the sweep ends, so suppression ends at the latest one walk's time after the sweep. An invalidation that transfers while suppression lasts extends it in the same way. How long after the last L2 response of the walks in flight at the transfer, and after the end of the sweep, a new walk makes its first read is free: their results must first be taken into fill-return beats, which wait for room in front of the translation port, and a page that waits is offered to the walker again only in its turn among the waiting pages.

This note bounds neither a walk's time nor the L2's response time, which may be any delay, so the wait of a miss after an invalidation has no bound in cycles. In walks, a missed page waits at most until the sweep has ended and every walk in flight at the transfer has delivered its result, and then for a slot as at any other time. For an L2 that keeps ``l2_req_ready`` high and answers every read within ``R`` cycles of the request's transfer, the walker's own steps give a bound:

* A read takes at most ``R + 10`` cycles. It waits up to 7 cycles behind the requests of other slots, takes 1 to send the request, ``R`` for the L2 and 2 to take the response.
* A walk makes at most 24 reads and 4 cache lookups of 4 cycles each. While suppression lasts, the lookups of the other walks in flight add at most 28 x 4 cycles.
* A walk in flight at the transfer therefore ends its reads and lookups within ``24 (R + 10) + 128`` cycles after the sweep (656 cycles for ``R = 12``). Suppression ends when, in addition, the results of these walks have been taken into fill-return beats, one result at a time, as the output queue accepts them.

These steps leave out the time from an op's acceptance to its walk's first read and the time from the walk's last response to its translation on the port. Both depend on the other ops, walks and fills in the unit and are free. In a unit with no other op, walk or invalidation, and with ``xlat_ready`` and ``l2_req_ready`` high, an op whose page 0 misses has the walk of that page request its first read 15 cycles after the op's acceptance, and the translation is on the port 6 cycles after the walk's last response.

Credits
-------

The pending-vector table holds 16 ops. An op takes an entry when it is accepted and frees it when the beat that carries its last translation is accepted. In the cycle after that, ``disp_credit_valid`` is 1 and ``disp_credit_count`` gives the number of entries freed, 1 to ``LANES``. In other cycles ``disp_credit_valid`` is 0 and the count is 0. After a reset and its clearing sweep the unit returns all 16 credits, ``LANES`` a cycle, before ``req_ready`` first rises, so dispatch counts its credits from zero. Dispatch presents an op only while it holds a credit. The unit does not rely on that: ``req_ready`` stays low while no entry is free.

L2 port
-------

The walk sequencer reads 8-byte table entries through the L2 port. ``l2_req_id`` names the walk slot (0 to 7), and each slot has at most one read outstanding, so at most 8 reads are outstanding. Responses may come in any order and after any delay, each with the id of its read. ``l2_rsp_ready`` is high from two cycles after the reset ends until a reset next takes effect. A read is outstanding from the cycle after its request transfers until its response transfers. A response with an id that has no read outstanding is dropped. The unit reads table entries only and never writes.

APB registers
-------------

The APB4 slave runs on ``pclk``. Every transfer has one wait state: ``apb_pready`` is low in the first access cycle and high in the second, which ends the transfer. There are two exceptions. A write to ``CTRL`` while ``CTRL_BUSY`` is 1 keeps ``apb_pready`` low until ``CTRL_BUSY`` has fallen and then completes one cycle later. A transfer that begins while ``presetn`` is low completes after the reset ends, with more than one wait state (see Resets). ``apb_prdata`` and ``apb_pslverr`` are valid while ``apb_pready`` is high. ``apb_pprot`` is ignored. Writes honour ``apb_pstrb``. Addresses are byte addresses with bits 1:0 ignored.

.. list-table:: Registers
   :header-rows: 1
   :widths: 10 14 8 68

   * - address
     - name
     - access
     - contents
   * - 0x000
     - ``ID``
     - RO
     - 0x5654 in bits 31:16, ``LANES`` in bits 7:0, zeros elsewhere
   * - 0x004
     - ``CTRL``
     - RW
     - control bits, in the table below. Reset value 0
   * - 0x008
     - ``STATUS``
     - RO
     - bit 0 ``CTRL_BUSY``: a ``CTRL`` value is on its way to the core. Bit 1 ``SNAP_BUSY``: a snapshot is in progress
   * - 0x00C
     - ``SNAP``
     - WO
     - a write with any data requests a counter snapshot. Ignored while ``SNAP_BUSY`` is 1. Reads 0
   * - 0x010
     - ``HITS``
     - RO
     - snapshot: pages looked up that hit in the TLB
   * - 0x014
     - ``MISSES``
     - RO
     - snapshot: pages looked up that missed in the TLB
   * - 0x018
     - ``WALKS``
     - RO
     - snapshot: walks finished, with or without a fault
   * - 0x01C
     - ``FAULTS``
     - RO
     - snapshot: translations accepted on the translation port with a nonzero fault code

.. list-table:: ``CTRL`` bits
   :header-rows: 1
   :widths: 8 16 12 64

   * - bit
     - name
     - stepping
     - when 1
   * - 0
     - ``COUNT_EN``
     - A, B
     - the counters count
   * - 1
     - ``FILL_DIS``
     - A, B
     - walk results are delivered but not written into the TLB. Partial-walk cache fills are written as usual
   * - 7
     - ``PWC_MISS``
     - B
     - every partial-walk cache lookup is taken as a miss, so each walk reads the host tables for every guest table page. A lookup that would hit still makes its way the most recent, and cache fills are written as usual. In the A stepping the bit reads 0 and a write to it has no effect

The other bits read 0 and ignore writes. Every bit is written from byte 0 of ``apb_pwdata`` when ``apb_pstrb[0]`` is 1, is cleared by ``presetn`` and reaches the core through the shadow described below.

An access to any other address, or a write to a read-only register, completes with ``apb_pslverr`` high, reads 0 and changes nothing.

``CTRL`` is kept in the ``pclk`` domain and copied to a core shadow by a handshake. The core acts on the shadow. A write to ``CTRL`` or ``SNAP`` acts in the core from the end of its last access cycle with ``apb_pready`` low (its first access cycle, unless it waits for ``CTRL_BUSY``), which can be before its transfer ends. A ``CTRL`` write takes effect in the core within 8 ``pclk`` cycles after its transfer, and ``CTRL_BUSY`` reads 1 until the handshake has ended: it falls at most 4 ``pclk`` cycles after the write's transfer, unless ``presetn`` takes effect first. Where the core reset has left the shadow stale, ``CTRL_BUSY`` rises again a cycle later, as ``CTRL`` is sent again (see Resets). A write with ``apb_pstrb[0]`` = 0 changes no bit, but still sends ``CTRL`` to the core and sets ``CTRL_BUSY``. Because a write waits while ``CTRL_BUSY`` is 1, the core sees every value written, in order.

Software tells the steppings apart by writing ``CTRL`` with bit 7 set and reading it back. The B stepping reads 1 and the A stepping reads 0. The write keeps bits 0 and 1 at the values they should have. In B it makes every cache lookup miss, so it should be made while nothing depends on the partial-walk cache (after reset, before the first op), or bit 7 should be cleared again afterwards.

.. list-table:: Differences between the steppings
   :header-rows: 1
   :widths: 34 30 36

   * - behaviour
     - A
     - B
   * - fills of the walks in flight when an invalidation transfers
     - written after the sweep (the erratum)
     - not written, results delivered
   * - walk starts after such an invalidation
     - from the end of the sweep
     - from the end of the sweep and of every walk in flight at the transfer
   * - ``CTRL`` bit 7
     - reads 0, writes ignored
     - ``PWC_MISS``
   * - L2 reads of a walk while bit 7 is set
     - as without it
     - the host walk of every guest table page

Ports, the ``ID`` register, the other registers and the resets behave alike. Counter values can differ between the steppings, because B misses where A hits a translation from before an invalidation, and ``PWC_MISS`` adds reads but no walks.

The counters are 32 bits wide, run in the core domain while ``COUNT_EN`` is 1 in the shadow, and wrap. They are only read through snapshots. A write to ``SNAP`` copies all four counters at one core cycle into the snapshot registers, which the four counter addresses then read. ``SNAP_BUSY`` reads 1 from the write until the new values are readable, at most 12 ``pclk`` cycles. The counters and snapshot registers are 0 after their resets.

Resets
------

``rst_n`` resets the core domain, together with the unit's partners on ``clk`` (vector dispatch, the load-store queue and the L2 port), so no response to a read from before the reset arrives after it. It takes effect two ``clk`` edges after the pin falls, when its synchronizer asserts, and all work in flight is then dropped without translations or credits. The reset ends at the second ``clk`` edge after the pin rises. ``rst_n`` must be low for at least 8 ``clk`` cycles. Because these outputs come from registers, ``req_ready``, ``ctx_ready``, ``inv_ready``, ``xlat_valid``, ``disp_credit_valid``, ``l2_req_valid`` and ``l2_rsp_ready`` fall at the first edge after the synchronizer asserts (the third edge after the pin falls) and stay 0 while the reset is in effect. A transfer in the cycles before that edge belongs to the work that the reset drops, and the partners reset by the same pin drop it too.

After ``rst_n`` rises, the unit first clears every TLB and partial-walk cache entry, which takes about 130 cycles, and waits until the core shadow of ``CTRL`` has been loaded from the ``pclk`` domain. It then returns 16 credits and raises ``req_ready``, ``ctx_ready`` is allowed to rise, and ``inv_ready`` follows its rules. All of this ends within 400 ``clk`` cycles of ``rst_n`` rising, provided ``pclk`` runs and ``presetn`` is high. At other times ``pclk`` may stop, and the core keeps the last ``CTRL`` value that it received. ``l2_rsp_ready`` rises two cycles after the reset ends.

``presetn`` resets the APB registers: ``CTRL``, ``STATUS`` and the snapshot registers return to 0. It takes effect two ``pclk`` edges after the pin falls, ends at the second ``pclk`` edge after the pin rises, and must be low for at least 4 ``pclk`` cycles. ``apb_pready`` comes from a register, so it falls at the third edge after the pin falls, one edge after the reset takes effect, and a transfer can still complete at that edge; what it wrote is then cleared by the reset. From that edge until the reset ends, ``apb_pready`` is 0 and no transfer completes or acts. A transfer that begins while the pin is low completes after the reset ends, with more than one wait state. A requester that drops its transfer in the reset must start it again. After ``presetn`` the ``pclk`` domain sends ``CTRL`` (now 0) to the core shadow, so the core returns to ``CTRL`` = 0 within 12 ``pclk`` cycles while it keeps running. A snapshot in progress is abandoned.

A reset of one domain alone leaves the other domain running. After ``rst_n`` alone, ``CTRL`` keeps its value in the ``pclk`` domain and is sent again to the core shadow before ``req_ready`` rises, so the core never runs with a shadow that disagrees with ``CTRL``. The snapshot registers keep their values, and a snapshot requested during the reset completes after it with counters of 0. After ``presetn`` alone, the core keeps its work and counters, and only ``CTRL`` changes, as above.

Performance
-----------

These hold while no reset, invalidation or context change is pending, and, but for the stall rule, while ``xlat_ready`` is high.

* An op is accepted in any cycle in which a pending-vector table entry is free and earlier ops leave room. An op touching ``P`` pages, all of them hits, takes ``ceil(P / LANES)`` cycles of lookup. A sustained stream of ops whose pages all hit reaches ``LANES`` pages a cycle when every op touches a multiple of ``LANES`` pages and its strides cause no bank conflicts (a stride below 4096 never does).
* A stalled port (``xlat_valid`` high, ``xlat_ready`` low) holds off new ops instead of queueing them. Take the ops accepted in the stall or in the four cycles before it whose page 0 hits, or that are malformed. ``req_ready`` can be high at the latest in the fourth cycle after the second of them is accepted, and is low from the fifth until the stall ends, so at most six of them are accepted in the stall. For such ops accepted in the stall's first two cycles and none in the four before, its sixth cycle is the last in which ``req_ready`` can be high. Ops whose pages all miss have no translation before their walks end. While no op in flight has a translation left to send other than those of its walks, they go on being accepted for as long as the stall lasts, while a pending-vector table entry is free.
* The first translation of an op whose page 0 hits, or of a malformed op, is on the port 5 cycles after its acceptance, and never later than 6. Each cycle in which ``xlat_valid`` is high and ``xlat_ready`` low, from its acceptance cycle on, may add one cycle to that bound.
* ``disp_credit_valid`` is high in the cycle after the beat that carries an op's last translation is accepted.
* Translations of missed pages are delivered when their walks end, behind first beats of newly accepted ops, and the unit opens gaps in acceptance so that none waits for ever.

Conflicts and order
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - two ops miss on one page
     - They share one walk if the second page joins while the walk runs, else a second walk starts. Both get the same translation, and the TLB holds the page once.
   * - a load and a store share a walk of a read-only page
     - The load gets its translation and the store fault 1 or 2 by the check above. The result is kept in the TLB.
   * - a fill and a lookup on one set
     - The fill reads and writes its set in cycles in which no lookup runs. A lookup before the write misses and walks again, a lookup after it hits. The order between them is free.
   * - an invalidation against walks in flight
     - Covered by the invalidation rules, the erratum for the A stepping and fill suppression for the B stepping. Joining a walk that began before the transfer is impossible after it.
   * - an invalidation against fills
     - No fill is written during the sweep. In A, fills held until its end are written after it. In B, no walk in flight at the transfer writes the TLB or the partial-walk cache, whether its fill falls in the sweep or after it, and its result still reaches every op that waits on it. Walks that start after suppression ends fill as usual.
   * - an invalidation against a sweep
     - ``inv_ready`` is low during a sweep, so the second invalidation waits.
   * - an invalidation and a context change both pending
     - Either may transfer first. The order is free, and each keeps its own rule.
   * - a context change with work in flight
     - ``ctx_ready`` waits for the work to finish. No translation of an old-context op uses the new context.
   * - an APB write of ``CTRL`` while the core acts on it
     - The core switches to the new value at one clock edge. Lookups, walks and fills in flight at that edge use the value in force when they test it. Which ops see the new value is free, from the end of the write's last access cycle with ``apb_pready`` low to 8 ``pclk`` cycles after its transfer.
   * - an APB snapshot while counters change
     - All four counters are copied at the same core edge. Which events fall before the snapshot is free.
   * - a pending-vector table that is full
     - ``req_ready`` is low until an entry frees.
   * - all walk slots busy
     - Missed pages wait, marked, until a slot frees. Lookups go on.

Scan
----

``scan_en`` = 1 shifts the 16 chains, each from ``scan_in[c]`` to ``scan_out[c]``, with ``clk`` and ``pclk`` driven by the tester at 10 ns in phase. Chains are balanced within 10 flops and may pass from the ``pclk`` domain to the ``clk`` domain through a lockup latch. Memories are never written while ``scan_en`` is 1. ``scan_out`` is 0 in functional operation of the RTL, because the chains are inserted in the layout.
