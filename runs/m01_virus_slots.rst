m01: growth efficiency of the engine against its slot count
============================================================

The reference model gave 0.808 of peak (275.7 of 341.3 towers per window, events 2 to 8) on the power-virus case with the first engine of the specification: three expansion slots, two towers ready or being read, and a seed claim that had to come back before the seed's neighbour list was even fetched. The goal is 0.85.

The model's lane accounting (both lanes of every engine, every window cycle) pointed at the start of each window::

  claim issued                                      82.5%
  slots filled, none pending on the owned bank       7.8%
  no tower in any expansion slot                     8.8%
  owned bank blocked by a buffer                     0.9%

Split by window cycle, almost all of the empty lanes fall in the first 32 cycles (91% empty in cycles 0 to 15, 50% in 16 to 31), and the engines issue on 90 to 99% of their lanes after that. So the loss is the first expansion's latency (the seed claim's round trip, then the adjacency fetch, then the claims of a single tower), and the rest is the rotation leaving owned banks without a pending neighbour.

Two changes address those causes. A fourth expansion slot gives the issue logic more neighbours to pick from in each owned bank. Speculative seed expansion pushes the seed tower into the FIFO when the seed is taken, so its neighbour list is read while the seed claim is in flight, and the seed's neighbours are claimed from the cycle after the seed claim. A refused seed claim then stops the cluster and marks it seed-lost, so it still gives no record.

.. list-table::
   :header-rows: 1

   * - Engine
     - virus (seed 11)
     - virus, seeds 100 to 102
     - lowhalf
   * - 3 slots (first specification)
     - 0.808
     - 0.815 to 0.821
     - 0.797
   * - 4 slots
     - 0.844
     - 0.840 to 0.848
     - 0.826
   * - 5 slots
     - 0.851
     - 0.853 to 0.860
     - 0.825
   * - 3 slots, speculative seed
     - 0.830
     - 0.845 to 0.857
     - 0.822
   * - 4 slots, speculative seed (chosen)
     - 0.860
     - 0.867 to 0.878
     - 0.843
   * - 5 slots, speculative seed
     - 0.881
     - 0.884 to 0.892
     - 0.851

Four slots with the speculative seed meet the goal with a small margin on the bench's virus case, and five would add two points for a wider issue choice in the engine's critical selection. We took four and keep the fifth slot in reserve. The figures are from the model alone; the RTL's own figure comes from the bench's ``+test=virus`` run.
