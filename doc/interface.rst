Tonasket-PCL interface specification
====================================

Tonasket-PCL (level ``pcl_slice``) classifies 5-tuple keys against the rule
partition held in its two lookup pipes and returns, in arrival order, the best
matching rule of each key with its action. This note gives what is seen at the
ports and registers, fully enough to verify the block from. The architecture
behind it is in the Tonasket-PCL specification.

Ports
-----

The reset column gives the value of an output while its domain is in reset, or
how an input is treated then. The core reset is ``rst_n`` and the AXI4-Lite
reset is ``aresetn`` (see Resets).

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 10 26 36

   * - Port
     - Dir
     - Width
     - Clock
     - Reset
     - Description
   * - ``clk``
     - in
     - 1
     -
     -
     - core clock, 943 ps
   * - ``aclk``
     - in
     - 1
     -
     -
     - AXI4-Lite clock, ``clk`` divided by two outside the block, with its
       rising edges aligned with those of ``clk``
   * - ``rst_n``
     - in
     - 1
     - async
     -
     - core reset, active low
   * - ``aresetn``
     - in
     - 1
     - async
     -
     - AXI4-Lite reset, active low
   * - ``key_data``
     - in
     - 128
     - ``clk``
     - ignored in core reset
     - key word (see below)
   * - ``key_valid``
     - in
     - 1
     - ``clk``
     - ignored in core reset
     - a key is offered, held with ``key_data`` until it is taken
   * - ``key_ready``
     - out
     - 1
     - ``clk``
     - 0, rises in the cycle after the core leaves reset
     - the block takes the key, driven by a register
   * - ``result_data``
     - out
     - 32
     - ``clk``
     - 0
     - result word (see below), driven by registers
   * - ``result_valid``
     - out
     - 1
     - ``clk``
     - 0
     - a result is offered, driven by a register
   * - ``result_ready``
     - in
     - 1
     - ``clk``
     - ignored in core reset
     - the result is taken
   * - ``s_axi_awaddr``
     - in
     - 16
     - ``aclk``
     - ignored
     - write address
   * - ``s_axi_awvalid``
     - in
     - 1
     - ``aclk``
     - not taken in either reset
     - write address valid
   * - ``s_axi_awready``
     - out
     - 1
     - ``aclk``
     - 0, and held low while the core is in reset
     - write address taken, rises together with ``s_axi_wready``
   * - ``s_axi_wdata``
     - in
     - 32
     - ``aclk``
     - ignored
     - write data
   * - ``s_axi_wstrb``
     - in
     - 4
     - ``aclk``
     - ignored
     - write strobes
   * - ``s_axi_wvalid``
     - in
     - 1
     - ``aclk``
     - not taken in either reset
     - write data valid
   * - ``s_axi_wready``
     - out
     - 1
     - ``aclk``
     - 0, and held low while the core is in reset
     - write data taken
   * - ``s_axi_bresp``
     - out
     - 2
     - ``aclk``
     - 0
     - write response
   * - ``s_axi_bvalid``
     - out
     - 1
     - ``aclk``
     - 0
     - write response valid
   * - ``s_axi_bready``
     - in
     - 1
     - ``aclk``
     - ignored in AXI4-Lite reset
     - write response taken
   * - ``s_axi_araddr``
     - in
     - 16
     - ``aclk``
     - ignored
     - read address
   * - ``s_axi_arvalid``
     - in
     - 1
     - ``aclk``
     - not taken in either reset
     - read address valid
   * - ``s_axi_arready``
     - out
     - 1
     - ``aclk``
     - 0, and held low while the core is in reset
     - read address taken
   * - ``s_axi_rdata``
     - out
     - 32
     - ``aclk``
     - 0
     - read data
   * - ``s_axi_rresp``
     - out
     - 2
     - ``aclk``
     - 0
     - read response
   * - ``s_axi_rvalid``
     - out
     - 1
     - ``aclk``
     - 0
     - read data valid
   * - ``s_axi_rready``
     - in
     - 1
     - ``aclk``
     - ignored in AXI4-Lite reset
     - read data taken
   * - ``w_pwr_req``
     - out
     - 1
     - ``clk``
     - equal to ``scan_en``, since ``W_PWR_REQ`` resets to 0
     - request for VDD_W, the OR of CTRL ``W_PWR_REQ`` and ``scan_en``
   * - ``w_pwr_ack``
     - in
     - 1
     - async
     - sampled in reset as well
     - VDD_W is good, read as STATUS ``W_ACK``
   * - ``scan_en``
     - in
     - 1
     -
     - not reset
     - scan shift enable, 0 in functional modes
   * - ``scan_in``
     - in
     - 8
     - ``clk``, chain 7 on ``aclk``
     - not reset
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - ``clk``, chain 7 on ``aclk``
     - not reset, bits [1:0] are 0 while the clamps are closed
     - scan chain outputs

The key port lies on the west edge, the result port on the east edge and every
other pin on the south edge. Every ``s_axi_*`` output is driven by an ``aclk``
register. The AXI4-Lite port has no ``AWPROT`` or ``ARPROT``.

Key word
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [31:0]
     - source IP address
   * - [63:32]
     - destination IP address
   * - [79:64]
     - source port
   * - [95:80]
     - destination port
   * - [103:96]
     - protocol
   * - [111:104]
     - tag, returned with the result
   * - [127:112]
     - reserved, ignored

Result word
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [7:0]
     - tag of the key
   * - [15:8]
     - rule number of the best match, 0 without a hit
   * - [23:16]
     - action of the best match, 0 without a hit
   * - [24]
     - hit
   * - [25]
     - error, the walk needed more node reads than the limit (see
       Classification)
   * - [31:26]
     - 0

An error result has hit, rule number and action at 0.

Classification
--------------

A key matches a rule when all five fields match:

- the source address agrees with the rule's source prefix in its top
  ``length`` bits (a length of 0 matches every address),
- the destination address agrees likewise with the destination prefix,
- the source port lies in the rule's source range, bounds included,
- the destination port lies in the rule's destination range, bounds included,
- the protocol equals the rule's protocol, or the rule's protocol wildcard is
  set.

The result is the matching rule with the highest priority. Between rules of
equal priority the lower rule number wins. The block finds it by walking the
decision tree from the root (node 0) to a leaf and comparing the rules that the
leaf names. A rule that matches the key but is not named by the leaf that the
key reaches is not seen, so the result equals the linear search above only
when the rule image is built correctly. The reference model's classifier gives
both.

The walk of one key may read at most 16 node words, leaf continuation words
included. A key that needs a 17th node read ends with an error result.

Node word
~~~~~~~~~

A node is one 64-bit word. Bit 0 tells an internal node (0) from a leaf (1).
Both kinds carry a 10-bit relative offset in bits [63:54], which is added to the
node's own address modulo 1,024.

Internal node:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [0]
     - 0
   * - [4:1]
     - source address cut count
   * - [9:5]
     - source address cut position
   * - [13:10]
     - destination address cut count
   * - [18:14]
     - destination address cut position
   * - [22:19]
     - source port cut count
   * - [26:23]
     - source port cut position
   * - [30:27]
     - destination port cut count
   * - [34:31]
     - destination port cut position
   * - [38:35]
     - protocol cut count
   * - [41:39]
     - protocol cut position
   * - [53:42]
     - 0
   * - [63:54]
     - child offset

For each field the cut takes ``count`` bits of the key field starting at bit
``position`` (the field's bits ``position + count - 1`` down to ``position``).
The child index is the concatenation of these bits with the source address
bits most significant and the protocol bits least significant. The child's
address is the node's address plus the child offset plus the child index,
modulo 1,024. The counts add up to at most 8, and each cut lies inside its
field. A node that breaks either rule has no defined child.

Leaf node:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [0]
     - 1
   * - [1]
     - last: the rule list ends in this word
   * - [4:2]
     - rule count in this word, 0 to 4
   * - [7:5]
     - 0
   * - [15:8], [23:16], [31:24], [39:32]
     - rule numbers 0 to 3 of this word
   * - [53:40]
     - 0
   * - [63:54]
     - continuation offset

The rules of a word are compared in the order 0 to 3, and only the first
``count`` of them. When ``last`` is clear the list continues in the word at
this word's own address plus the continuation offset, modulo 1,024. A word
with count 0 is handled as after its last rule: it ends the list when ``last``
is set and continues otherwise. A count above 4 has no defined result.

An all-zero word is an internal node without cuts whose only child is itself,
so a walk that reaches an unloaded word ends with an error result.

Rule
~~~~

A rule is 256 bits, stored once at its rule number (0 to 255) as two 128-bit
halves in the two rule banks of a pipe.

Address half:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [31:0]
     - source prefix
   * - [63:32]
     - destination prefix
   * - [69:64]
     - source prefix length, 0 to 32
   * - [71:70]
     - 0
   * - [77:72]
     - destination prefix length, 0 to 32
   * - [79:78]
     - 0
   * - [87:80]
     - protocol
   * - [88]
     - protocol wildcard
   * - [127:89]
     - 0

Port half:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [15:0]
     - source port low bound
   * - [31:16]
     - source port high bound
   * - [47:32]
     - destination port low bound
   * - [63:48]
     - destination port high bound
   * - [71:64]
     - priority, higher wins
   * - [79:72]
     - action
   * - [127:80]
     - 0

A prefix length above 32 has no defined result.

Key and result ports
--------------------

Both ports transfer a word in every ``clk`` cycle in which valid and ready are
both high. The block holds ``result_data`` and ``result_valid`` while
``result_valid`` is high and ``result_ready`` low, and can offer the next
result in the cycle after one is taken. ``key_ready`` does not depend on
``key_valid`` in the same cycle.

Results leave in the order in which the keys were taken, whatever the
divergence of pairs and the pipes that served them.

Consecutive keys are paired. A pair enters the pool when a free context, two
free reorder-buffer entries and both keys are there, and ``HOLD`` is clear. It
enters at the first ``clk`` edge at which all of these hold, which is at the
earliest the edge after its second key was taken. A lone key enters alone when
no key has been taken in the last 8 cycles, and it also needs two free
reorder-buffer entries. The pool holds at most ``2 x CONTEXTS`` packets and the
reorder buffer 64 results. ``key_ready`` is low while the pairing buffer holds
two keys, and around a core reset (see Resets).

Sustained throughput with both pipes enabled and the reference rule set (depth
6, four rules per leaf, coalesced pairs) is one result every 2.5 cycles, and
every 5 cycles with pipe W disabled.

AXI4-Lite port
--------------

The port serves one access at a time, and takes the next one only after the
response of the previous one has been taken and the block has finished it. A
write is taken once both its address and its data are there. The idle port takes
an access at the second ``aclk`` edge after the one at which it first sees one
waiting, and chooses it at the edge in between from the accesses waiting then.
A register write has acted by the time its response is given, on pipe W's
control as well. Responses are OKAY (0) or SLVERR (2).

A write with ``s_axi_wstrb`` other than ``1111``, an access to an address that
is not in the map or not a multiple of 4, and a write to a read-only register
get SLVERR and change nothing. A read that gets SLVERR returns 0.

Registers
---------

Every register is 32 bits wide. Bits that the table does not name read 0, and
the values written to them are ignored.

.. list-table::
   :header-rows: 1
   :widths: 10 12 12 14 52

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - CTRL
     - RW
     - 0x0000_0002
     -
       - [0] ``W_EN``, pipe W takes lookups
       - [1] ``W_ISO``, the clamps on pipe W's outputs are closed
       - [2] ``W_PWR_REQ``, request VDD_W
       - [3] ``HOLD``, no new key enters the pool
   * - 0x004
     - STATUS
     - RO
     - 0x0000_0013, with bit 2 following ``w_pwr_ack``
     -
       - [0] ``EMPTY``, no packet in the pool and no fetch in either pipe
       - [1] ``W_IDLE``, no fetch, load or readback in pipe W
       - [2] ``W_ACK``, ``w_pwr_ack`` after its two-flop synchronizer
       - [3] ``W_LOST``, sticky, VDD_W was lost while requested
       - [4] ``W_RESET``, pipe W is held in reset, from one cycle after
         ``W_PWR_REQ`` clears or ``W_ACK`` falls until 4 cycles after both are
         set
   * - 0x008
     - LOST_CLEAR
     - WO, reads 0
     -
     -
       - [0] writing 1 clears ``W_LOST``
   * - 0x00C
     - PARAMS
     - RO
     - 0x0000_400E at the default ``CONTEXTS`` of 14
     -
       - [7:0] ``CONTEXTS``
       - [15:8] reorder-buffer entries
   * - 0x010
     - LOAD
     - RW
     - 0
     -
       - [9:0] address, node 0 to 1,023 or rule 0 to 255
       - [11:10] target, 0 for a node word, 1 for a rule's address half and 2
         for its port half
       - [12] pipe, 0 for A and 1 for W
       - [13] 1 for a readback, 0 for a write
   * - 0x020, 0x024, 0x028, 0x02C
     - DATA0 to DATA3
     - RW
     - 0
     -
       - [31:0] load and readback word, DATA0 least significant

Every other offset is outside the map.

A write to LOAD starts the command, and its response comes once the pipe has
done it. LOAD keeps the value written even when the command gets SLVERR. A
write command stores DATA1 and DATA0 as a node word, or DATA3 to DATA0 as a
rule half. A readback returns the word in DATA1 and DATA0 (DATA3 and DATA2 then
read 0) or the rule half in DATA3 to DATA0, before the response.

The command gets SLVERR and does nothing when:

- the target is 3, or a rule command has address bits [9:8] other than 0,
- it is for pipe W and ``W_ACK`` is low or ``W_RESET`` is high,
- it is a readback from pipe W and ``W_ISO`` is set,
- it is a readback from pipe W whose data was held by the clamps, because
  VDD_W was lost while it ran (DATA0 to DATA3 are then unchanged).

Power sequencing of pipe W
--------------------------

Pipe W and its six memories lie on VDD_W, which the board regulator switches
at ``w_pwr_req``. Normal steps:

#. Power down: clear ``W_EN`` and wait for ``W_IDLE``. Set ``W_ISO``, then
   clear ``W_PWR_REQ``. Pipe W is then held in reset, and its clock stops when
   ``W_ACK`` falls.
#. Power up: set ``W_PWR_REQ`` (``W_ISO`` still set). When ``W_ACK`` is
   high, pipe W's clock runs and pipe W leaves reset 4 cycles later, which
   clears ``W_RESET``.
#. Clear ``W_ISO``, load pipe W's rules and read back what is needed, write
   ``LOST_CLEAR`` after a loss, then set ``W_EN``. Pipe W's memories hold no
   defined data after power-up, so the load must write every word that a walk
   can reach.

Interlocks, which hold whatever software writes:

- ``W_ISO`` is set, and a write that clears it is ignored, in every cycle in
  which ``W_PWR_REQ`` (after that write) is clear, ``W_ACK`` is low or
  ``W_RESET`` is high.
- ``W_EN`` is cleared whenever ``W_ISO`` is set. A write that sets ``W_EN`` is
  ignored while ``W_ISO`` (after that write) or ``W_LOST`` is set.
- Lookups are issued to pipe W only while ``W_EN`` is set, ``W_ISO`` is clear,
  ``W_ACK`` is high and ``W_RESET`` is low.
- The clamps are closed while ``W_ISO`` is set and ``scan_en`` is low.
- When ``W_ACK`` falls while ``W_PWR_REQ`` is set, the block sets ``W_ISO``
  and ``W_LOST`` and clears ``W_EN``. Pipe W is held in reset until the
  acknowledge returns.

Lookups in flight are never lost by a power step. After a loss, every walk that
took a return from pipe W in the three cycles before the loss was seen starts
again from the root on pipe A. Each result is the one that the rule image in
pipe A gives.

Resets
------

Both resets are asserted and released asynchronously at the pins and pass a
two-flop synchronizer in their own clock domain, which takes two to three
cycles of that clock. The AXI4-Lite port enters and leaves its reset at the
output of its synchronizer. The core reset is pending from the output of its
synchronizer and acts two ``clk`` cycles later, so the core enters and leaves
reset four to five ``clk`` cycles after ``rst_n`` changes. ``rst_n`` must stay
low for at least 4 ``clk`` cycles and ``aresetn`` for at least 4 ``aclk``
cycles, with both clocks running.

Core reset (``rst_n`` alone):

- clears the pool, the pairing buffer, the reorder buffer, the scheduler and
  every register, so CTRL reads 0x0000_0002 and ``W_LOST`` is 0,
- holds ``key_ready`` low from the cycle after the reset becomes pending, and
  ``result_valid`` low while the core is in reset,
- drops the keys in the block and the results not yet taken,
- keeps the rules in pipe A, and removes VDD_W, since ``W_PWR_REQ`` clears,
- makes the AXI4-Lite port start no access while the reset is pending or the
  core is in reset.

No port takes a transfer at a ``clk`` edge at which the core is in reset,
except for a result at the first such edge. A result offered at the first such
edge is delivered there if ``result_ready`` is high, and is dropped otherwise.
Once the core leaves reset, ``key_ready`` rises in the next cycle, five to six
cycles after ``rst_n`` rises, and the AXI4-Lite port takes accesses again.

AXI4-Lite reset (``aresetn`` alone):

- clears the AXI4-Lite port, which takes no access while it lasts and drops
  the response of the one in progress,
- leaves the registers, the pool and the lookups running.

Requests that meet
------------------

The tables give the outcome wherever two requests can meet on one register,
one memory word, one context or one port, or state that their order is free.
The block has no counter that software reads or writes, so no software write
meets a count kept by the hardware.

AXI4-Lite port and registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - A read and a write both waiting at the idle port
     - The kind not served last goes first. Both count as waiting when both
       are there at the edge at which the port chooses. After an AXI4-Lite
       reset the write goes first, and a core reset leaves the order as it
       was. A read that goes first returns the value from before the write.
   * - A write whose address has come without its data, or the reverse, and a
       read
     - The read is served. The write is taken when both halves are there.
   * - A new access while one is in progress, for example a write to DATA0 to
       DATA3 or LOAD while a load command runs
     - Cannot meet, since the port serves one access at a time.
   * - A write and a later read of the same register
     - The read returns the written value.
   * - A STATUS read while the bits change
     - All bits are sampled at the same ``clk`` edge, shortly before the
       response, so they agree with each other.
   * - A write to a locked or read-only field: STATUS or PARAMS, an unnamed
       bit, or a CTRL bit that an interlock holds
     - STATUS and PARAMS refuse the write (see AXI4-Lite port). An unnamed
       bit, or a CTRL bit that an interlock holds, is ignored while the rest of
       the write takes effect, and the write answers OKAY.

CTRL and STATUS against the hardware
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - A CTRL write in the cycle in which a loss of VDD_W is seen
     - The loss wins. ``W_ISO`` and ``W_LOST`` are set and ``W_EN`` is clear,
       whatever the write holds. ``W_PWR_REQ`` takes the written value, and
       the fall counts as a loss even when the same write clears
       ``W_PWR_REQ``.
   * - A LOST_CLEAR write and a loss in the same cycle
     - Setting wins and ``W_LOST`` stays set. The write answers OKAY.
   * - A new loss after the reload of pipe W, before a LOST_CLEAR write acts
     - LOST_CLEAR clears ``W_LOST``, although pipe W has lost its new rules.
       The new loss has set ``W_ISO``, so software that reads CTRL after
       LOST_CLEAR and before it sets ``W_EN`` sees ``W_ISO`` set and starts
       again from the power-up.
   * - ``W_PWR_REQ`` set again before ``W_ACK`` has fallen after a power-down
     - Pipe W leaves reset as after a power-up, on the old acknowledge. When
       the acknowledge then falls while ``W_PWR_REQ`` is set, that is a loss,
       and ``W_LOST`` is set. Software that waits for ``W_ACK`` to fall before
       it sets ``W_PWR_REQ`` again avoids this.
   * - ``W_EN`` cleared, or ``W_ISO`` set, with lookups in flight in pipe W
     - Lookups already in pipe W complete normally if ``W_ISO`` stays clear,
       or are repeated on pipe A if the clamps hold them. No result is lost.

Rule memories
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - A load write and lookups on the same pipe
     - The load takes the pipe's next issue slot, and in that cycle lookups
       are issued only to the other pipe, if it takes lookups. A fetch
       issued before the write reads the old word, and one issued after it
       the new word. A walk that reads its tree on both sides of a write has
       no defined result, and neither has a rule fetch between the writes of
       a rule's two halves. To reload pipe A, set ``HOLD`` and wait for
       ``EMPTY`` first.
   * - A load of either pipe while ``W_EN`` is set
     - Each fetch of a walk can go to either pipe, so a walk can read the old
       image in one pipe and the new image in the other, and has no defined
       result. Both pipes must hold the same image whenever ``W_EN`` is set.
       A load into pipe W is accepted with ``W_EN`` set as well.
   * - A readback and lookups on the same pipe
     - The readback takes the next issue slot as a write does. Lookups keep
       their results.
   * - A load command for pipe W with VDD_W off or pipe W in reset
     - SLVERR, and nothing is issued (see Registers).
   * - A write command for pipe W, accepted before a loss of VDD_W that comes
       while it runs
     - OKAY. The word is lost with the rest of pipe W's image, and
       ``W_LOST`` reports it.

Keys, results and contexts
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - New keys while ``result_ready`` is held low
     - Walks go on and fill the reorder buffer. Once it has no room for two
       more entries the pairing buffer fills and ``key_ready`` falls. No key
       or result is lost, and the block holds at most 67 keys whose results
       have not been taken (the reorder buffer, the result register and the
       pairing buffer).
   * - A key taken in the cycle in which the pairing buffer's keys enter the
       pool
     - The key enters the emptied buffer. After a lone key it is the first key
       of the next pair.
   * - ``HOLD`` set while keys are arriving
     - Keys already in the pool finish. Up to two more keys are taken into the
       pairing buffer, then ``key_ready`` falls. ``EMPTY`` rises when the last
       packet has left the pool, whether or not its result has been taken at
       the result port.
   * - Admission and divergences on both pipes wanting free contexts in the
       same cycle
     - Admission takes the highest free context, a divergence on pipe A the
       lowest of the others and a divergence on pipe W the next. A divergence
       that finds none leaves its packets in place, and the context walks
       them by turns. No context waits for another.
   * - Lookups while pipe W is off, in reset or without ``W_EN``
     - Every fetch goes to pipe A. The results are the same, at the throughput
       of one pipe.
   * - Fetches of different contexts, and results of different packets, in
       the same cycle
     - The order is free. Each walk depends only on its own key and the rule
       image, and results leave in arrival order whatever order they are
       written in.

Resets against accesses
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - A core reset and a register access in progress
     - OKAY when the block had finished the access before the reset acted,
       otherwise SLVERR, with read data 0. A LOAD write answered with SLVERR
       may still have written its word, so software writes it again.
   * - An AXI4-Lite reset and a register write in progress
     - The block has either done the write or discards it, never part of it.
       The response is dropped. A write whose address and data are both
       offered at the idle port counts as in progress, even when the reset
       comes before it is taken.
   * - An AXI4-Lite reset and a load command
     - The command completes in its pipe, a readback still updates DATA0 to
       DATA3, and the response is dropped. The block takes no new access until
       the command has completed, so a read in the first cycle after the reset
       returns the register's own value.
   * - Both resets together, in either order
     - Each acts as it does alone. The order does not matter, because the core
       reset clears the block's record of a cut-off access and the AXI4-Lite
       reset clears only the port.
   * - A key or an access offered during a reset or in the first cycle after
       it
     - It waits until it is taken and is then served normally. An access
       offered after ``rst_n`` fell is taken only after the core has left
       reset. A key taken before ``key_ready`` fell is dropped by the core
       reset.

Scan
----

With ``scan_en`` high, every flop shifts from its chain's ``scan_in`` bit to its
``scan_out`` bit on ``clk`` or ``aclk``. Chains 0 and 1 hold pipe W's flops and
leave through the clamps. Chain 7 holds the ``aclk`` flops. Chains 2 to 6 hold
the other ``clk`` flops.
