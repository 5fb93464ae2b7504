.. ===========================================================================
.. 04-core-algorithm.rst : disparity core algorithm, bit-exact
.. ===========================================================================

4 Disparity Core Algorithm
==========================

This section defines every output bit of the disparity core. The C++ model
(``model/``) implements it and is the reference for the RTL and for every
accuracy figure. Integer arithmetic is used throughout and nothing multiplies.

4.1 Image Pyramid
-----------------

Each eye has three levels. The sizes are given in the following table.

=====  ===========  ======  ======  ==================
Level  Name         Width   Height  Disparities
=====  ===========  ======  ======  ==================
0      full         1280    800     0 to 4N-1
1      half         640     400     0 to 2N-1
2      quarter      320     200     0 to N  
=====  ===========  ======  ======  ==================

N is the coarse disparity count, a parameter of the core (``COARSE_DISP``) from
8 to 128, so that the half window fits (2N >= 16) and 4N - 1 fits 9 bits. It is
64 in the first release and 70 after the range change of section 4.9. A pixel
of level k+1 is the rounded mean of four pixels of level k::

   P[k+1](x, y) = (P[k](2x, 2y) + P[k](2x+1, 2y) + P[k](2x, 2y+1) + P[k](2x+1, 2y+1) + 2) >> 2

4.2 Window and Border
---------------------

Every level uses a 7x7 window centred on the pixel, offsets dx and dy from -3
to +3. A window position outside the image takes the value of the nearest
image pixel, that is, x and y are clamped to [0, W-1] and [0, H-1]
independently (edge replication).

4.3 Rank Transform
------------------

The rank R(x, y) is the number of the 48 window pixels, centre excluded, whose
value is strictly less than the centre value. R ranges from 0 to 48 and is
held in 6 bits.

4.4 Sparse Census Transform
---------------------------

The sparse census S(x, y) is a 24-bit word over the window positions whose
offset sum dx+dy is even, the centre excluded. The bit is set when the
neighbour is greater than or equal to the centre, after Eq. 3 of the
reference paper (Santos, Ferreira and Matos, *Scalable hardware architecture
for disparity map computation and object location in real-time*, section 2.1),
restricted to the sparse positions.

Bits are numbered in raster order of the window, dy outer from -3 to +3 and dx
inner from -3 to +3, skipping the odd positions and the centre. Bit 0 is the
neighbour at (dx, dy) = (-3, -3) and bit 23 the neighbour at (+3, +3). The
positions are listed in the following table.

====  =====================================
dy    dx of bits, lowest bit first
====  =====================================
-3    -3, -1, +1, +3      (bits 0 to 3)
-2    -2, 0, +2           (bits 4 to 6)
-1    -3, -1, +1, +3      (bits 7 to 10)
0     -2, +2              (bits 11, 12)
+1    -3, -1, +1, +3      (bits 13 to 16)
+2    -2, 0, +2           (bits 17 to 19)
+3    -3, -1, +1, +3      (bits 20 to 23)
====  =====================================

The transform word of a pixel is 30 bits, rank in bits 29:24 and census in
bits 23:0. Trace and model dump files carry it in the low 30 bits of a 32-bit
word.

4.5 Matching Cost
-----------------

The cost of matching transform words a and b is::

   C(a, b) = H(a.census, b.census) + (|a.rank - b.rank| >> 1)

H is the Hamming distance, the number of differing bits. Note that the prose of
the reference paper (section 2.1) calls the Hamming distance the number of
equal bits, which would make Eq. 2 a similarity. The standard definition,
differing bits, is used because Eq. 2 is a dissimilarity. C ranges from 0 to
48 and is held in 6 bits.

Disparity d relates left column x to right column x - d. For the left
reference at (x, y) the candidate of disparity d is the right pixel (x - d, y),
outside the image when x - d < 0. For the right reference at (x, y) the
candidate is the left pixel (x + d, y), outside when x + d > W - 1.

Every level matches with the cost summed over three horizontally adjacent
reference pixels at the same disparity. For reference pixel (x, y) and
disparity d the three terms are taken at the reference columns
xi = clamp(x + i, 0, W - 1) for i = -1, 0, +1, each against its own candidate
column (xi - d for the left reference, xi + d for the right)::

   term(i)  = C(T_ref(xi, y), T_other(candidate column of xi, y))   candidate column inside
            = 63                                                    candidate column outside
   A(x, d)  = term(-1) + term(0) + term(+1)                         candidate of x inside
            = 255                                                   candidate of x outside

A ranges from 0 to 159 for a candidate whose own column lies inside the image,
because at most one of its terms can then lie outside (the term at x - 1 when
x = d for the left reference). It is 255 (``COST_OFF``) otherwise, so such a
candidate can never win against one inside. A is held in 8 bits.

4.6 Coarse Search
-----------------

At the quarter level every disparity from 0 to N, N + 1 candidates, is
searched. The candidate N lets the top of the full-resolution range, up to
4N - 1, find a coarse candidate within half a quarter pixel. The disparity of a
pixel is the argmin of A over the candidates, and a tie goes to the lower
disparity. The left reference uses A as defined in section 4.5. The right
reference reuses the left-reference sums along the diagonal::

   DL2(x, y) = argmin_d AL(x, y, d)            d = 0 .. N
   DR2(x, y) = argmin_d AL(x + d, y, d)        d = 0 .. N, x + d <= W - 1

AL is the left-reference sum of section 4.5 at the quarter level. A right
candidate with x + d > W - 1 does not take part. d = 0 is always inside the
image, so every quarter pixel has a disparity in both references.

Note that AL(x + d, d) equals the right-reference sum of section 4.5 except at
the two row ends. At right pixel 0 the term at i = -1 is 63 in AL, where the
right-reference sum would repeat the centre term, and where x + d = W - 1 the
term at i = +1 repeats the centre term in AL, where the right-reference sum
would be 63. The diagonal form is kept because it needs no second set of cost
units. The bias moves at most a few right-reference pixels at the row ends,
and the half and full levels use the right-reference sum itself.

4.7 Seeded Search
-----------------

The half level (k = 1, Dmax = 2N) and the full level (k = 0, Dmax = 4N) use the
same rule. For each pixel and reference the seed s is the median of the 3x3
neighbourhood of (x >> 1, y >> 1) in the disparity map of the same reference
one level coarser, with the edge replication of section 4.2 (the fifth of the
nine sorted values). The window is the 16 consecutive disparities from::

   lo = clamp(2s - 7, 0, Dmax - 16)

to lo + 15. The disparity is the argmin of A of section 4.5 over the window,
with terms and candidates taken in the pixel's own reference, and ties go to
the lower disparity. When the candidate of every disparity of the window lies
outside the image, all sums are 255 and the tie rule returns lo. The pixel is
then marked as having no candidate. The value lo is still passed on to the
next level, where it takes part in the seed median like any other.

Note that the complete pipeline never produces a pixel without a candidate.
A left-reference disparity chosen at any level is at most x, because an
in-image candidate always wins. The seed median is then at most (x >> 1) + 1,
so the next level's window starts at or below 2((x >> 1) + 1) - 7, which is
below x, and its lowest candidate lies inside the image. The same holds for
the right reference with W - 1 - x. The rule still decides every window that
is partly outside the image, and it is kept whole so that no buffer word
outside the image can ever win, whatever the seed.

4.8 Validation and Output Word
------------------------------

Validation runs on the full-resolution left-reference disparity DL0 and uses
the full-resolution right-reference disparity DR0. The checks and their reason
codes are listed in the following table in priority order. The first check
that fails gives the reason code, and the pixel is valid only when none fails.

====  ==============  ==============================================================
Code  Name            Condition on left pixel (x, y) with d = DL0(x, y)
====  ==============  ==============================================================
0     valid           no check below fails
1     no candidate    every candidate of the full-level window is outside the image
2     out of view     x - d < 0
3     left-right      abs(DR0(x - d, y) - d) > LR_THRESHOLD (default 1)
4     median          abs(d - median3x3(DL0)(x, y)) > MEDIAN_THRESHOLD (default 2)
====  ==============  ==============================================================

Codes 5 to 7 are reserved. The median is taken over the 3x3 neighbourhood of
raw DL0 values, with the edge replication of section 4.2 (the fifth of the
nine sorted values). Code 2 can only occur together with code 1, because an
in-image candidate always beats an off-image one. It is kept as its own check
so that the left-right rule stands as specified.

The output word of each pixel is 16 bits as shown in the following table.

=======  ===========  ====================================================
Bits     Field        Value
=======  ===========  ====================================================
8:0      disparity    DL0(x, y), also when the pixel is invalid
11:9     reserved     zero
14:12    reason       reason code of the table above
15       valid        1 when the reason code is 0
=======  ===========  ====================================================

4.9 Range Change
----------------

The later range change sets N = 70, which is the product's build from
release 2.0 on (make variable ``COARSE_RANGE``). The coarse search then has
71 candidates, and Dmax becomes 140 at half and 280 at full resolution, so
the full-resolution disparity runs from 0 to 279. Nothing else in this
section changes, and the effects on the schedule, the buffers, the logic and
the output are derived below.

The matchers' row times at 50 MHz follow from section 5.7. Each engine has
one line period of 2,000 clk_core cycles per row, as listed in the following
table.

=========  ==============================  =============  =============  =================
Level      Row time                        N = 64         N = 70         Left at N = 70
=========  ==============================  =============  =============  =================
coarse     2 x (320 + N + 1) cycles        770            782            1,218
half       640 + 2N + 19 columns, piped    about 850      about 860      about 1,140
full       1,280 + 4N + 19 columns, piped  about 1,620    about 1,640    about 360
=========  ==============================  =============  =============  =================

The full matcher's right reference runs Dmax + 19 = 299 columns behind the
left, inside its 512-word circular buffer, which limits the RTL to N of at
most 115. The half buffer reaches 159 columns. The disparity rows already
hold 9 bits at every level, and the half level reaches 139, so no buffer,
block RAM or row delay changes size. The routed design holds 126 block RAMs
at both ranges. The cost units grow from 65 to 71 in the coarse matcher, and
the argmin tree and the diagonal array by the same count. The seeded
matchers keep 32 cost units per reference, because their window stays 16
wide. Logic by unit at N = 70 is listed in the README against the estimates
of the requirements.

At the left border the window of a left pixel reaches x - d < 0 for every
x below the disparity of its surface, so up to the first 279 columns. The
rule of section 4.7 gives off-image candidates the maximum cost, so the
chosen disparity is never above x. A pixel whose true match lies outside the
right image therefore takes a smaller disparity, which the left-right check
(code 3) usually marks invalid. Such pixels are occluded in the accuracy
rule of section 11.1. A surface at 279 against the left edge has no true
match in its first 279 columns, and the scene ``high_range`` tests that
case.

The output word keeps its 9-bit disparity field of section 4.8, which holds
279. Bit 8 is set only for disparities of 256 and more. The host reads the
range of a bitstream in the RANGE register (interface document, register
map), and the model and the accuracy tools default to 70. Accuracy at 70 on
every scene is recorded in the run record Accuracy of the Model, and the
README names the run.

4.10 Changes From the Plan
--------------------------

The plan matched single pixels, searched 64 coarse candidates and seeded each
window with the co-sited coarser disparity. On the project's rendered scenes
that scored 43% to 84% against the requirement of 90%, because the quarter
and half images of the two eyes are not plain shifts of each other unless the
disparity is a multiple of 4, and a single wrong seed could not be recovered
(``runs/accuracy.md``). The candidate changes were compared on three scenes
(``runs/algorithm-study.md``), and three were kept. Costs are summed over three
adjacent pixels, the seed is the median of the 3x3 coarser neighbourhood, and
the coarse search includes disparity N. Together they raise every scene to
96% or more. The seed medians lengthen the row schedule of section
5.3 by six line periods.

