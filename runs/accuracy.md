# Scene Accuracy of the Core Model

The bit-exact core model is scored on seven rendered scenes at full size
(1280x800) with a coarse disparity count of 64. The requirement is that, in
every scene, 90% of the pixels that are not occluded are valid and lie within
one disparity of the truth.

## 1 Method

### 1.1 Scenes

The scenes are built from planar layers, each with a disparity plane
d = a + b·x + c·y and a region in left-image coordinates. They are listed in
the following table.

| Scene         | Content                                                                 | Disparity    |
|---------------|-------------------------------------------------------------------------|--------------|
| fronto        | one plane parallel to the sensors                                       | 37.4         |
| slanted       | one plane slanted in both directions                                    | 20 to 143    |
| layers        | four objects (rectangles, an ellipse, a full-height post) before a wall | 12 to 150    |
| full_range    | plane rising from 0 at the top left corner, object at 255               | 0 to 255     |
| left_edge     | near surface against the left border, background behind                 | 30 to 200    |
| small_objects | 24 squares of 8 to 48 pixels before a sloping background                | 20 to 109    |
| low_contrast  | panel with a texture deviation of 6 grey levels before a textured wall  | 25 and 60    |

Each layer carries its own texture in its own surface coordinates, so both
views see the same surface. The texture is the sum of six octaves of value
noise with cells of 1.5 to 48 pixels and equal weights, with a deviation of
about 40 grey levels, which gives detail at all three pyramid levels. The
right image shows at each column the nearest layer that maps there. Both
images are rendered with 8 samples per pixel across the row and a box filter,
and each eye gets independent noise with a deviation of 1 grey level. Every
seed is fixed, so a scene renders to the same bytes on every run.

### 1.2 Scoring

A left pixel is occluded when its true match lies outside the right image
(x − d < 0) or when the right image shows a nearer layer there. Occluded
pixels are not counted. A counted pixel is a hit when it is valid and
|16·d − truth| ≤ 16, with the truth in 1/16 pixel. An invalid pixel is a
miss, whatever its disparity.

Misses are listed by reason code for invalid pixels and by error size for
wrong valid ones. They are also placed: a pixel within 12 pixels of a change
of visible layer is at a layer border, otherwise a pixel within 12 pixels of
an image border, or whose match lies within 12 pixels of the left border of
the right image, is at an image edge. The 12 pixels are the reach of the
quarter-level 7x7 window. The layer table adds the share of quarter-level and
half-level pixels whose disparity lies within one disparity of that level's
truth, over blocks that are not occluded and lie on one layer.

### 1.3 Running

`make full-accuracy` runs the two modes of `scripts/scenes/accuracy.py` in
turn:

- `run` renders every scene in `tests/cases/scenes`, runs the model
  (`--coarse-disp 64 --dump`), scores it and rewrites section 2 of this
  record. It exits non-zero only when a scene cannot be scored: a missing
  file, a failing renderer or model, or an output word with reserved bits
  set, a reserved reason code or a valid bit that disagrees with the reason.
  Such a scene is listed as not scored.
- `check` reads the results of the last run and exits non-zero when a scene
  scores below 90%, was not scored, or when the results do not cover every
  scene file. `make check-accuracy` runs it alone.

## 2 Results

<!-- accuracy.py results: begin -->

Run at commit c0427fa-dirty with `accuracy.py run --tool build/model/hussar_model --work build/scenes/accuracy --coarse-disp 64 --jobs 3 --record runs/accuracy.md`, coarse disparity count 64, image size as in the scene file.

The scores of the scenes are given in the following table.

| Scene         | Counted | Occluded | Hits    | Score  | Target met |
|---------------|---------|----------|---------|--------|------------|
| fronto        | 993,600 | 3.0%     | 472,770 | 47.58% | no         |
| full_range    | 934,278 | 8.8%     | 399,612 | 42.77% | no         |
| layers        | 928,819 | 9.3%     | 776,143 | 83.56% | no         |
| left_edge     | 912,746 | 10.9%    | 528,818 | 57.94% | no         |
| low_contrast  | 990,000 | 3.3%     | 613,134 | 61.93% | no         |
| slanted       | 976,975 | 4.6%     | 555,510 | 56.86% | no         |
| small_objects | 983,385 | 4.0%     | 609,832 | 62.01% | no         |

The misses are counted by cause in the following table. Invalid pixels are listed by reason code and wrong valid pixels by the size of the error in disparities.

| Scene         | Misses  | no candidate | out of view | left-right | median | wrong 1 to 2 | wrong 2 to 4 | wrong 4 to 16 | wrong over 16 |
|---------------|---------|--------------|-------------|------------|--------|--------------|--------------|---------------|---------------|
| fronto        | 520,830 | 0            | 0           | 463,478    | 22,816 | 24,330       | 1,677        | 2,317         | 6,212         |
| full_range    | 534,666 | 0            | 0           | 482,246    | 23,800 | 12,247       | 1,008        | 1,456         | 13,909        |
| layers        | 152,676 | 0            | 0           | 137,629    | 9,484  | 2,363        | 186          | 397           | 2,617         |
| left_edge     | 383,928 | 0            | 0           | 344,239    | 17,127 | 14,202       | 935          | 1,485         | 5,940         |
| low_contrast  | 376,866 | 0            | 0           | 346,666    | 20,315 | 4,171        | 508          | 2,258         | 2,948         |
| slanted       | 421,465 | 0            | 0           | 381,005    | 17,421 | 14,305       | 1,091        | 1,308         | 6,335         |
| small_objects | 373,553 | 0            | 0           | 334,112    | 17,363 | 15,656       | 1,060        | 1,514         | 3,848         |

The misses are placed in the following table, with a reach of 12 pixels from a layer border or an image edge. Each figure is the share of the pixels of that kind that are missed.

| Scene         | layer border              | image edge               | elsewhere                  |
|---------------|---------------------------|--------------------------|----------------------------|
| fronto        | 0 of 0                    | 29,231 of 48,432 (60.4%) | 491,599 of 945,168 (52.0%) |
| full_range    | 23,609 of 26,776 (88.2%)  | 30,063 of 48,646 (61.8%) | 480,994 of 858,856 (56.0%) |
| layers        | 59,943 of 122,172 (49.1%) | 5,430 of 46,848 (11.6%)  | 87,303 of 759,799 (11.5%)  |
| left_edge     | 24,249 of 35,852 (67.6%)  | 24,211 of 47,268 (51.2%) | 335,468 of 829,626 (40.4%) |
| low_contrast  | 29,786 of 48,876 (60.9%)  | 22,456 of 48,744 (46.1%) | 324,624 of 892,380 (36.4%) |
| slanted       | 0 of 0                    | 25,349 of 48,296 (52.5%) | 396,116 of 928,679 (42.7%) |
| small_objects | 32,889 of 57,826 (56.9%)  | 12,256 of 48,594 (25.2%) | 328,408 of 876,965 (37.4%) |

The scores of the layers and the share of level pixels whose disparity lies within one disparity of that level's truth are given in the following table. Layers that each cover less than 1% of the image are merged into one row.

| Scene         | Layer             | Disparity      | Counted | Score | Quarter level | Half level |
|---------------|-------------------|----------------|---------|-------|---------------|------------|
| fronto        | plane             | 37.4 to 37.4   | 993,600 | 47.6% | 70.6%         | 66.7%      |
| fronto        | all               |                | 993,600 | 47.6% | 70.6%         | 66.7%      |
| full_range    | plane             | 0.0 to 254.9   | 857,278 | 46.3% | 67.6%         | 62.0%      |
| full_range    | near              | 255.0 to 255.0 | 77,000  | 3.7%  | 17.4%         | 12.6%      |
| full_range    | all               |                | 934,278 | 42.8% | 63.5%         | 57.9%      |
| layers        | background        | 12.0 to 12.0   | 509,013 | 92.9% | 96.7%         | 95.9%      |
| layers        | panel             | 46.5 to 51.5   | 131,600 | 49.9% | 70.7%         | 64.6%      |
| layers        | box               | 80.0 to 80.0   | 177,085 | 90.2% | 95.1%         | 94.6%      |
| layers        | disc              | 120.0 to 120.0 | 79,121  | 86.6% | 93.3%         | 91.8%      |
| layers        | post              | 150.0 to 150.0 | 32,000  | 30.0% | 45.6%         | 48.7%      |
| layers        | all               |                | 928,819 | 83.6% | 90.7%         | 89.3%      |
| left_edge     | background        | 30.0 to 58.8   | 723,466 | 60.4% | 78.6%         | 73.8%      |
| left_edge     | near              | 148.1 to 200.0 | 189,280 | 48.5% | 70.8%         | 66.0%      |
| left_edge     | all               |                | 912,746 | 57.9% | 77.0%         | 72.2%      |
| low_contrast  | background        | 25.0 to 25.0   | 734,000 | 62.9% | 78.8%         | 67.8%      |
| low_contrast  | dim               | 60.0 to 60.0   | 256,000 | 59.1% | 88.2%         | 83.5%      |
| low_contrast  | all               |                | 990,000 | 61.9% | 81.2%         | 71.9%      |
| slanted       | plane             | 20.0 to 143.1  | 976,975 | 56.9% | 76.1%         | 71.0%      |
| slanted       | all               |                | 976,975 | 56.9% | 76.1%         | 71.0%      |
| small_objects | background        | 20.0 to 40.0   | 965,913 | 62.6% | 79.9%         | 76.2%      |
| small_objects | 24 smaller layers | 40.0 to 109.0  | 17,472  | 30.0% |               |            |
| small_objects | all               |                | 983,385 | 62.0% | 79.4%         | 75.6%      |

<!-- accuracy.py results: end -->

## 3 Causes of the Misses

The algorithm as specified does not reach 90% on any of the seven scenes. The
model is not the cause, because its output words agree with a second,
separate reading of the algorithm (`tests/model/reference.hpp`) on every
pixel of all seven scenes (`make full-model-scenes`).

The main cause is the coarse search. The quarter-level images of the two eyes
are related by a plain shift only when the disparity is a multiple of 4.
Otherwise the 2x2 means of the pyramid cover different parts of the texture
in each eye, the census words of the true match differ in several bits, and
one of the 64 candidates often costs less. The seeded windows of 16
disparities cannot recover from a wrong seed. Both references err
independently, so the left-right check marks most of these pixels invalid,
and left-right failures make up 89% to 92% of the misses in every scene.

The layers scene shows the effect within one image. Its layers at disparities
12, 80 and 120 score 92.9%, 90.2% and 86.6%, while the panel at 46.5 to 51.5
scores 49.9% and the post at 150 scores 30.0%. To confirm the cause, the
fronto scene was also run with its disparity set to each whole value from 36
to 40, on copies of `fronto.json` that are not kept. The results are given in
the following table, where the offset is the distance from the true
quarter-level disparity to the nearest coarse candidate.

| Disparity     | Offset | Quarter level within one | Score |
|---------------|--------|--------------------------|-------|
| 36            | 0      | 98.8%                    | 95.4% |
| 37            | 0.25   | 79.0%                    | 61.5% |
| 37.4 (fronto) | 0.35   | 70.6%                    | 47.6% |
| 38            | 0.5    | 65.8%                    | 56.5% |
| 39            | 0.25   | 79.8%                    | 61.9% |
| 40            | 0      | 98.7%                    | 95.1% |

Smaller causes add to this in particular scenes:

- The near object of full_range, at disparity 255, scores 3.7%. Its
  quarter-level disparity of 63.75 lies beyond the last coarse candidate, so
  the best candidate is 0.75 of a quarter pixel off, and its half-level
  disparity of 127.5 likewise lies half a pixel beyond the last half-level
  candidate.
- The dim panel of low_contrast lies at disparity 60, a multiple of 4, and
  88.2% of its quarter level is right. It still scores only 59.1%, against
  90.2% for the textured box at 80 in the layers scene, because the sensor
  noise of 1 grey level flips census bits of a texture with a deviation of 6
  grey levels at full resolution.
- Near layer borders the windows cover both layers. In the layers scene 49.1%
  of the pixels within 12 pixels of a border are missed, against 11.5%
  elsewhere.
- The 24 squares of small_objects score 30.0% together. The smallest are 2 or
  3 pixels wide at the quarter level, well below the 7x7 window.

Wrong valid pixels make up at most 6.6% of the misses of a scene and
median-test failures at most 6.2%. No counted pixel has reason code 1 or 2, because every
pixel whose match lies outside the right image is occluded by definition.

No fix has been applied. The scenes were not changed to pass, and the 90%
target stays missed until the algorithm of the specification changes.

## 4 Not Checked

- The range change to a coarse disparity count of 70 was not run.
- Only the model is scored. The RTL is compared with the model by the
  top-level testbench.
- The scenes have no lens blur, vignetting, exposure difference between the
  eyes or rectification error.
- No real camera images were scored.
