Claim protocol models
=====================

Tower ownership is decided by claims. An engine claims a tower, the tower's bank reads the word, decides and writes it back, and the engine hears the result six cycles after issue. A higher rank can steal a tower from a lower one, and the steal correction both subtracts the tower from the old owner's sums in the cluster table and tells the old owner's engine to stop that front. The protocol is correct if every tower ends in at most one cluster, a higher rank always wins a tower it reaches, the sums in the table match the towers each rank owns, and every engine finishes.

We check this with two small Murphi models, written for rumur. The first models the messages between engines, banks and the table without time. The second models one bank cycle by cycle, with the read, the bypass and the sharing of port B. Neither replaces the testbench. They cover all orders of events at a size that a simulation would not enumerate.

Running
-------

``bash model/murphi/run.sh [OUTPUT_DIR]`` generates, compiles (``-O2 -mcx16``, 4 threads) and runs every configuration, with output in ``build/murphi`` by default. Each run is stopped after 300 s, and a time-out, a build failure or an unexpected result is a failure. The script exits 1 if any line reads FAIL. It also runs broken variants of both models, each of which must be caught, so that a model that checks nothing cannot pass.

Results on the shared machine, with a load of about 16:

============================ ================== ============ =========================================
run                          states             time         result
============================ ================== ============ =========================================
messages                     3,580,440          108 to 129 s pass
bad_seed_kept                45                 < 1 s        caught: deadlock (the earlier window-end rule)
bank                         7,133              < 1 s        pass
bad_no_steal                 about 10,000       < 1 s        caught: higher rank wins
bad_no_subtract              about 15,000       < 1 s        caught: energy conservation
bad_early_done               about 540          < 1 s        caught: response for a rank with no set
bad_no_newer_bypass          about 510          < 1 s        caught: decision saw a stale word
bad_no_older_bypass          about 1,300        < 1 s        caught: undefined read data used
bad_steal_block_3            about 7,000        < 1 s        caught: steal buffer overflow
bad_ingest_block_6           about 11,000       < 1 s        caught: ingest buffer overflow
============================ ================== ============ =========================================

The ``messages`` run follows the specification, including the window-end rule that the first version of the model found missing (below). ``bad_seed_kept`` is the model with the earlier rule, which must deadlock.

Message model
-------------

The model holds three towers in a line (0, 1, 2), two engines and up to three ranks. Every class pattern of the three towers is a start state, and every rank order of the seed candidates among them, so the seeds can be adjacent (two seeds fighting over a shared neighbour, as in the adjacent-seed case of the plan review) or at both ends with the middle tower contested. Mirror images of the line are merged. Towers carry the energies 1, 2 and 4, so every sum names the towers in it.

Each tower has its own bank (neighbours never share a bank). Messages and their order:

=================== ================================================ =========================================
message             from, to                                         order
=================== ================================================ =========================================
claim               engine to bank                                   in issue order per bank
response            bank to engine                                   in decision order per engine
steal correction    bank to steal buffer to table                    in order per bank, banks in any order
stop notice         table drain to every engine                      any order against responses
=================== ================================================ =========================================

The hardware decides claims to different banks in issue order, because the pipeline latency is fixed. The model lets banks decide in any order, which contains the real order. A stop notice reaches the engines a variable time after the steal, because the steal buffers drain two a cycle, so it may overtake or trail any response.

The engine keeps two cluster sets, a seed register, a growth FIFO of three entries, two expansion slots and its response queue. It takes a seed only when free (an inactive set, and the current set neither seed-pending nor holding FIFO or slot entries), and the lowest-numbered free engine takes the next rank. A stop notice stops the set with that rank, empties its slots, and its FIFO entries are dropped when they reach the head. A stopped set still adds the wins of its claims in flight but pushes none. A set is done, and adds its sums to the table, once it is not seed-pending, has nothing in flight and no entries. The window end can come at any moment. It marks every set that still has work as truncated, empties the FIFO, slots and seed register, and responses still land afterwards.

A message that its receiver does not expect stops the run: a response for a rank with no active set in that engine, a response with nothing in flight, a response to a seed-pending set for a tower other than its seed, or a stop notice for a rank that was never issued.

Properties:

=============================== ==========================================================================================
property                        how it is checked
=============================== ==========================================================================================
one cluster per tower           the table's energy and count for each rank equal the energies and number of towers that
                                the banks record as owned by that rank, once everything has landed
higher rank wins                once everything has landed and no cluster is truncated, each tower reached from some
                                issued seed through classed towers is owned by the highest such rank, and no other tower
                                is owned
energy conservation             as the first row, with corrections and engine sums applied in any order
one set per rank                at every state, no rank is active in two engines
no deadlock                     ``--deadlock-detection stuck``: the only state without a successor must be the finished one
no livelock                     every rule except the idle one at the end lowers a measure (owner ranks of the towers,
                                then queued work), checked by an assertion in each rule, so no run can cycle
=============================== ==========================================================================================

The measure replaces rumur's ``liveness`` property, which proved the same model in about five extra minutes on a single thread. It is stronger as well, since it rules out every cycle and not only a trap.

Bank model
----------

The bank model runs one bank through the claim pipeline a cycle at a time:

======= ===================================================================
cycle   register
======= ===================================================================
c       request register (one claim a cycle at most, as the rotation gives)
c+1     bank input
c+2     port A address, sampled at the end of the cycle
c+3     macro output, registered at the end of the cycle
c+4     decision with bypass, port B write, steal append
======= ===================================================================

It has two parts that share no state, and they are checked side by side rather than as a product. The data path follows two words of the current parity. Every copy of a word in flight carries its age, the number of writes to that word since the copy was taken. A read that meets a write of its own word on the same edge gets an undefined value, which the decision must never use, even where it might happen to be right. The decision must see age 0, which is what an atomic reference that applies claims one at a time in issue order would see. Claims issue freely, which covers every pattern that the blocking rule allows, and the outcome (refused, won, stolen) is free, because it changes only whether port B is written.

The buffer part follows the ingest and steal buffers. The other parity's ingest appends come at most twice in any three cycles (true of every bank for the default mapping, with 128 appends an event). Port B takes the ingest head only in a cycle without a claim write. A claim may issue only if the ingest buffer holds fewer than 3 entries and the steal buffer fewer than 2 at the start of its cycle, four cycles before its decision. The steal drain is free, except that it must serve this bank in the two cycles of eight in which the bank is first or second in the drain order (g mod 8 equal to the bank or one below it).

Properties: the decision never sees a stale or undefined word, the ingest buffer never passes 8 entries, and the steal buffer never passes 6. The ingest buffer is a FIFO that loses an entry only when an append meets a full buffer, so the overflow check is also the check that no ingest write is lost or reordered. A claim's result can only be lost through a full steal buffer, as the response path has no other state.

Lowering the capacities shows the margins:

================ ========== =================== ==================================
buffer           capacity   highest occupancy   margin
================ ========== =================== ==================================
ingest           8          6                   2
steal            6          6                   0
================ ========== =================== ==================================

The steal buffer has no margin. With the buffer at 1 when a claim issues, the four claims already in the pipeline and the new one can all steal, so it reaches 6 with no drain in between. One more pipeline stage, or a blocking level of 3, overflows it (``bad_steal_block_3``).

Finding: a seed claim never issued before the window end
--------------------------------------------------------

Trace (``bad_seed_kept``, 45 states):

1. Start with tower 0 of class 0 and towers 1 and 2 seed candidates, rank 0 on tower 1.
2. Engine 0 takes rank 0. Its set is active and seed-pending, and the seed claim waits in the seed register.
3. The window ends before the seed claim issues. The seed register is cleared and the set is marked truncated, but seed-pending stays set.
4. Nothing can fire. The set is never done, because completion needs seed-pending clear, and only the seed claim's response clears it.

In the hardware this happens when a seed is given in the last cycles of the window and its bank is not served, blocked or backlogged before cycle 255 ends, and also when a seed is given in cycle 255 itself, whose seed register load meets the window end's clear on the same edge. The set gives no record, because its count is 0, but the engine never finishes the window, and its state is only cleared by the next window's start.

Rule now in the specification: at the end of cycle 255, a set whose seed claim is still in the seed register has seed-pending cleared along with the register, and is done at once with count 0. The rank counts as issued, not as unissued. With this rule (``messages``) every property holds.

Test case: ``window_end_seed_unclaimed``. Give a seed in g = 254 or 255 (for example more seeds than the engines can take, so that the last take falls at the end of the window) and check that the engine ends, that no record is sent for that rank, that UNISSUED does not count it, and that the next event's window starts clean.

Decisions the specification should state
----------------------------------------

These were needed to write the models, and the specification does not say them yet:

- The window-end rule for a seed claim never issued, and which of the seed take and the window-end clear wins at the end of cycle 255 (above).
- A stop notice for a rank that has no active set in an engine is ignored. This is normal, because a rank can lose a tower long after its set has been sent, and every engine sees every notice.
- A response to a set that is seed-pending is always for the seed tower. The model asserts it, and the RTL can too.
- A stop notice can arrive before the response of the stolen tower's own win. In the hardware the response comes first (two cycles after the decision, against at least two cycles after a later steal), but the rule in section 8 works in either order, so the RTL need not depend on it.
- Class 3 (never written) is refused like class 0. The message model does not model it separately.
- The steal buffer's capacity of 6 is exactly the worst case of the blocking rule, and the ingest buffer's worst case is 6 of 8 under the two-in-three append bound. Both figures belong in the specification with the RTL assertions.

Not modelled
------------

- Event parity and the boundary between events. We derive it instead. The previous window's last decision falls in cycle 235 of the next event, and from cycle 236 port B serves only ingest. The buffer then holds at most 6 entries, and 13 more arrive by cycle 261 (words 230 to 255, four towers each, spread over eight banks), against 26 write cycles, so the last append (end of cycle 261) is written by the end of cycle 262. The first claim read of the new window is sampled at the end of cycle 266.
- The ready queue, the adjacency read timing, the backlog counter, the bank rotation and the third expansion slot. They delay claims but do not change which orders are possible, and the message model already allows every order.
- The eta and dphi sums. They follow exactly the energy sum's path (add on a win, subtract on a correction).
- Three engines and ranks beyond three, and layouts other than a line. A line of three is the smallest where a front is stopped part way and the contested tower lies between two seeds. Two engines with three ranks make one engine hold two sets at once.
- The exact append pattern of a bank. The model uses the two-in-three bound, which allows more than the real pattern (0.5 appends a cycle against at most 0.67).
- Reads and writes of the other parity's words by claims, which the address parity bit excludes.
