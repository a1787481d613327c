Cycle model of the sampling
===========================

We ran the project's cycle model of the sampling to get the sampling time
S and the image period P at three to six lanes. The model chains four
copies by the coordinate stream, gives every copy the loader's real write
pattern (one bank write a beat during odd pixel rows, two banks in turn),
and uses lanes with a current entry and a next-entry register. Each run
has 24 images of 2,048 uniform clusters and 12 seeds. Images 8 to 21 are
counted, so that the schedule has settled and a later image is always
loading while an image is sampled.

.. code-block:: sh

   python3 model/cycle_model.py
   python3 model/cycle_model.py --hold-template
   python3 model/cycle_model.py --strict-next
   python3 model/cycle_model.py --copies 1

S runs from the first coordinate beat of an image leaving the skid buffer
of the first copy to the retirement of its end entry in the last copy. P
is the mean interval between those retirements. "Worst seed" is the
largest of the 12 seed means, and "worst image" the largest single image.

Results
-------

.. list-table:: Four chained copies, loader as in the interface description
   :header-rows: 1

   * - Lanes
     - S mean
     - S worst seed
     - S worst image
     - P mean
     - P worst seed
     - Latency mean / max
   * - 3
     - 1,480
     - 1,484
     - 1,510
     - 1,454
     - 1,458
     - 23.0 / 50
   * - 4
     - 1,400
     - 1,403
     - 1,429
     - 1,376
     - 1,379
     - 22.4 / 43
   * - 5
     - 1,354
     - 1,358
     - 1,385
     - 1,331
     - 1,334
     - 22.0 / 41
   * - 6
     - 1,320
     - 1,323
     - 1,351
     - 1,297
     - 1,301
     - 21.9 / 42

The latency is from the west transfer of a coordinate to the edge at which
its intensity leaves, under the full workload with bank conflicts, so the
limit of 16 cycles does not apply to it. On the conflict-free stream every
copy gives 12 or 13 cycles at three and four lanes.

.. list-table:: Against the plan
   :header-rows: 1

   * - Figure
     - Plan
     - Model
     - Model, whole image held
   * - S, 4 lanes, mean
     - 1,391
     - 1,400
     - 1,399
   * - S, 4 lanes, worst
     - 1,425
     - 1,429 (image), 1,403 (seed)
     - 1,425 (image)
   * - S, 3 lanes, mean
     - 1,463
     - 1,480
     - 1,476
   * - P, 4 lanes
     - 1,463
     - 1,376
     - 1,443
   * - P, 3 lanes
     - 1,491
     - 1,454
     - 1,484

S agrees with the plan to within 1.2%. P does not, and the cause is the
loader. The interface description holds only pixel beats while their half
is still being sampled, so the template part of image n + 2 is taken
early, and the pixel part and the registration follow as soon as the half
is free. Sampling then sets the period, and P is S less the overlap of
one image's tail with the next image's start, about 24 cycles. When the
whole image waits for its half (``--hold-template``), the model gives
1,443 at four lanes, close to the plan's P = (R + S) / 2 = 1,450 with
R = 1,500. Both P figures are under the four-lane target of 1,600, and at
three lanes both are under 2,133.

Five lanes give P = 1,331 against a target of 1,280, and six lanes
1,297 against 1,067, so neither meets its target, as the plan says.

Sensitivity
-----------

.. list-table::
   :header-rows: 1

   * - Variant
     - S, 3 lanes
     - S, 4 lanes
   * - As above
     - 1,480
     - 1,400
   * - One copy, no chain
     - 1,459
     - 1,378
   * - No loader writes (3 seeds)
     - 1,268
     - 1,191
   * - Strict next-entry register
     - 1,563
     - 1,407

The chain costs about 1.5%, and the loader's writes about 17%. With the
strict next-entry register, an entry sent to an idle lane keeps that
lane's next-entry register busy in the cycle in which it first asks, so
the lane can take a new entry only every other cycle. Four lanes hardly
notice this, but three lanes lose 6%, and on the conflict-free stream the
latency at three lanes climbs to 28 cycles, over the limit of 16. The RTL
lane must therefore let the dispatcher refill the next-entry register in
the cycle after it was written, or three lanes cannot meet the latency
limit.

Not checked
-----------

- The model's delays for the registration tail (605 cycles after the last
  patch beat), the load-done flag and the release of a half are chosen,
  not taken from the RTL.
- Offsets are random within 3 pixels for each copy and image. Every image
  bus and the coordinate source are always valid, and ``res_ready`` is
  always high.
- The figures still have to be compared with the workload run of the RTL.
