# Scene Accuracy of the Core Model

The bit-exact core model is scored on seven rendered scenes at full size
(1280x800), with the coarse disparity count of the first release (64) and of
the later range change (70). The requirement is that, in every scene, 90% of
the pixels that are not occluded are valid and lie within one disparity of
the truth.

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

`make full-accuracy` runs `scripts/scenes/accuracy.py` in `run` mode twice,
with `--coarse-disp 64` and `--coarse-disp 70`, and then in `check` mode on
both results:

- `run` renders every scene in `tests/cases/scenes`, runs the model
  (`--dump`), scores it and rewrites one results block of this record
  (section 3 for 64, section 4 for 70). It exits non-zero when a scene
  cannot be scored (a missing file, a failing renderer or model, or an
  output word with reserved bits set, a reserved reason code or a valid bit
  that disagrees with the reason) or when the record has no such block. A
  scene that cannot be scored is listed as not scored.
- `check` reads the results of the last run and exits non-zero when a scene
  scores below 90%, was not scored, or when the results do not cover every
  scene file. `make check-accuracy` runs it alone on both results.

`make full-model-scenes` compares the model's output words with the second
reading of the algorithm (`tests/model/reference.hpp`) on every scene at both
counts.

## 2 First Run With the Planned Algorithm

The first run, at commit c0427fa-dirty, scored the algorithm of the plan:
costs of single pixels, 64 coarse candidates (0 to 63) and each seeded window
placed by the co-sited disparity of the coarser level. No scene reached 90%. The scores are given
in the following table.

| Scene         | Score  | Left-right share of misses |
|---------------|--------|----------------------------|
| fronto        | 47.58% | 89.0%                      |
| full_range    | 42.77% | 90.2%                      |
| layers        | 83.56% | 90.1%                      |
| left_edge     | 57.94% | 89.7%                      |
| low_contrast  | 61.93% | 92.0%                      |
| slanted       | 56.86% | 90.4%                      |
| small_objects | 62.01% | 89.4%                      |

The model agreed with the second reading on every pixel, so the algorithm was
the cause. The quarter-level images of the two eyes are plain shifts of each
other only when the disparity is a multiple of 4. Otherwise the 2x2 means
cover different parts of the texture in each eye, the census words of the
true match differ in several bits, and another of the 64 candidates often
costs less. A window of 16 disparities cannot recover from a wrong seed, and
the two references erred independently, so most such pixels failed the
left-right check. On copies of the fronto scene at whole disparities from 36
to 40, the scene scored 95.4% and 95.1% at 36 and 40 and 56.5% to 61.9% in
between. The near object of full_range, at 255, lay beyond the last coarse
candidate (63.75 at the quarter level) and scored 3.7%.

This run led to the revision recorded in section 4.10 of the specification:
costs summed over three adjacent pixels, the 3x3 median of the coarser map as
the seed, and coarse candidates from 0 to N inclusive.

## 3 Results at 64 Coarse Disparities

<!-- accuracy.py results: begin -->

Run at commit 5daa49c with `accuracy.py run --tool build/model/hussar_model --work build/scenes/accuracy --coarse-disp 64 --jobs 3 --record runs/accuracy.md --block results --source 5daa49c`, coarse disparity count 64, image size as in the scene file.

The scores of the scenes are given in the following table.

| Scene         | Counted | Occluded | Hits    | Score  | Target met |
|---------------|---------|----------|---------|--------|------------|
| fronto        | 993,600 | 3.0%     | 963,429 | 96.96% | yes        |
| full_range    | 934,278 | 8.8%     | 898,340 | 96.15% | yes        |
| high_range    | 766,310 | 25.2%    | 260,131 | 33.95% | no         |
| layers        | 928,819 | 9.3%     | 893,802 | 96.23% | yes        |
| left_edge     | 912,746 | 10.9%    | 885,402 | 97.00% | yes        |
| low_contrast  | 990,000 | 3.3%     | 956,223 | 96.59% | yes        |
| slanted       | 976,975 | 4.6%     | 958,461 | 98.10% | yes        |
| small_objects | 983,385 | 4.0%     | 951,136 | 96.72% | yes        |

The misses are counted by cause in the following table. Invalid pixels are listed by reason code and wrong valid pixels by the size of the error in disparities.

| Scene         | Misses  | no candidate | out of view | left-right | median | wrong 1 to 2 | wrong 2 to 4 | wrong 4 to 16 | wrong over 16 |
|---------------|---------|--------------|-------------|------------|--------|--------------|--------------|---------------|---------------|
| fronto        | 30,171  | 0            | 0           | 26,152     | 3,540  | 308          | 88           | 59            | 24            |
| full_range    | 35,938  | 0            | 0           | 34,114     | 1,226  | 284          | 24           | 53            | 237           |
| high_range    | 506,179 | 0            | 0           | 429,408    | 23,298 | 255          | 162          | 3,251         | 49,805        |
| layers        | 35,017  | 0            | 0           | 32,251     | 1,398  | 159          | 64           | 85            | 1,060         |
| left_edge     | 27,344  | 0            | 0           | 24,618     | 1,837  | 200          | 40           | 59            | 590           |
| low_contrast  | 33,777  | 0            | 0           | 30,013     | 2,060  | 1,024        | 60           | 127           | 493           |
| slanted       | 18,514  | 0            | 0           | 17,198     | 1,030  | 154          | 46           | 30            | 56            |
| small_objects | 32,249  | 0            | 0           | 28,507     | 2,275  | 313          | 52           | 62            | 1,040         |

The misses are placed in the following table, with a reach of 12 pixels from a layer border or an image edge. Each figure is the share of the pixels of that kind that are missed.

| Scene         | layer border              | image edge              | elsewhere                  |
|---------------|---------------------------|-------------------------|----------------------------|
| fronto        | 0 of 0                    | 5,816 of 48,432 (12.0%) | 24,355 of 945,168 (2.6%)   |
| full_range    | 8,632 of 26,776 (32.2%)   | 6,230 of 48,646 (12.8%) | 21,076 of 858,856 (2.5%)   |
| high_range    | 66,280 of 101,679 (65.2%) | 9,580 of 46,637 (20.5%) | 430,319 of 617,994 (69.6%) |
| layers        | 25,066 of 122,172 (20.5%) | 1,175 of 46,848 (2.5%)  | 8,776 of 759,799 (1.2%)    |
| left_edge     | 9,634 of 35,852 (26.9%)   | 5,544 of 47,268 (11.7%) | 12,166 of 829,626 (1.5%)   |
| low_contrast  | 11,277 of 48,876 (23.1%)  | 2,600 of 48,744 (5.3%)  | 19,900 of 892,380 (2.2%)   |
| slanted       | 0 of 0                    | 5,278 of 48,296 (10.9%) | 13,236 of 928,679 (1.4%)   |
| small_objects | 13,729 of 57,826 (23.7%)  | 2,520 of 48,594 (5.2%)  | 16,000 of 876,965 (1.8%)   |

The scores of the layers and the share of level pixels whose disparity lies within one disparity of that level's truth are given in the following table. Layers that each cover less than 1% of the image are merged into one row.

| Scene         | Layer             | Disparity      | Counted | Score | Quarter level | Half level |
|---------------|-------------------|----------------|---------|-------|---------------|------------|
| fronto        | plane             | 37.4 to 37.4   | 993,600 | 97.0% | 91.6%         | 98.2%      |
| fronto        | all               |                | 993,600 | 97.0% | 91.6%         | 98.2%      |
| full_range    | plane             | 0.0 to 254.9   | 857,278 | 96.8% | 90.4%         | 96.6%      |
| full_range    | near              | 255.0 to 255.0 | 77,000  | 89.2% | 93.0%         | 80.8%      |
| full_range    | all               |                | 934,278 | 96.2% | 90.6%         | 95.3%      |
| high_range    | background        | 30.0 to 46.0   | 284,150 | 91.5% | 89.1%         | 93.7%      |
| high_range    | wall              | 279.0 to 279.0 | 129,960 | 0.0%  | 0.0%          | 0.0%       |
| high_range    | ramp              | 256.0 to 278.9 | 307,400 | 0.0%  | 9.7%          | 0.0%       |
| high_range    | disc              | 268.0 to 268.0 | 44,800  | 0.0%  | 0.0%          | 0.0%       |
| high_range    | all               |                | 766,310 | 33.9% | 36.8%         | 34.7%      |
| layers        | background        | 12.0 to 12.0   | 509,013 | 97.6% | 98.1%         | 98.2%      |
| layers        | panel             | 46.5 to 51.5   | 131,600 | 91.8% | 88.8%         | 93.0%      |
| layers        | box               | 80.0 to 80.0   | 177,085 | 98.6% | 98.5%         | 99.1%      |
| layers        | disc              | 120.0 to 120.0 | 79,121  | 97.1% | 98.0%         | 98.3%      |
| layers        | post              | 150.0 to 150.0 | 32,000  | 76.6% | 65.4%         | 83.7%      |
| layers        | all               |                | 928,819 | 96.2% | 95.7%         | 97.2%      |
| left_edge     | background        | 30.0 to 58.8   | 723,466 | 97.4% | 93.9%         | 97.5%      |
| left_edge     | near              | 148.1 to 200.0 | 189,280 | 95.6% | 92.9%         | 96.6%      |
| left_edge     | all               |                | 912,746 | 97.0% | 93.7%         | 97.3%      |
| low_contrast  | background        | 25.0 to 25.0   | 734,000 | 99.0% | 96.7%         | 95.1%      |
| low_contrast  | dim               | 60.0 to 60.0   | 256,000 | 89.7% | 96.9%         | 97.7%      |
| low_contrast  | all               |                | 990,000 | 96.6% | 96.7%         | 95.8%      |
| slanted       | plane             | 20.0 to 143.1  | 976,975 | 98.1% | 93.8%         | 98.0%      |
| slanted       | all               |                | 976,975 | 98.1% | 93.8%         | 98.0%      |
| small_objects | background        | 20.0 to 40.0   | 965,913 | 97.4% | 94.6%         | 97.6%      |
| small_objects | 24 smaller layers | 40.0 to 109.0  | 17,472  | 57.7% |               |            |
| small_objects | all               |                | 983,385 | 96.7% | 94.1%         | 97.0%      |

<!-- accuracy.py results: end -->

## 4 Results at 70 Coarse Disparities

<!-- accuracy.py results-70: begin -->

Run at commit 5daa49c with `accuracy.py run --tool build/model/hussar_model --work build/scenes/accuracy_70 --coarse-disp 70 --jobs 3 --record runs/accuracy.md --block results-70 --source 5daa49c`, coarse disparity count 70, image size as in the scene file.

The scores of the scenes are given in the following table.

| Scene         | Counted | Occluded | Hits    | Score  | Target met |
|---------------|---------|----------|---------|--------|------------|
| fronto        | 993,600 | 3.0%     | 962,317 | 96.85% | yes        |
| full_range    | 934,278 | 8.8%     | 902,174 | 96.56% | yes        |
| high_range    | 766,310 | 25.2%    | 703,770 | 91.84% | yes        |
| layers        | 928,819 | 9.3%     | 893,123 | 96.16% | yes        |
| left_edge     | 912,746 | 10.9%    | 884,921 | 96.95% | yes        |
| low_contrast  | 990,000 | 3.3%     | 955,813 | 96.55% | yes        |
| slanted       | 976,975 | 4.6%     | 958,039 | 98.06% | yes        |
| small_objects | 983,385 | 4.0%     | 950,127 | 96.62% | yes        |

The misses are counted by cause in the following table. Invalid pixels are listed by reason code and wrong valid pixels by the size of the error in disparities.

| Scene         | Misses | no candidate | out of view | left-right | median | wrong 1 to 2 | wrong 2 to 4 | wrong 4 to 16 | wrong over 16 |
|---------------|--------|--------------|-------------|------------|--------|--------------|--------------|---------------|---------------|
| fronto        | 31,283 | 0            | 0           | 27,244     | 3,562  | 308          | 88           | 56            | 25            |
| full_range    | 32,104 | 0            | 0           | 30,428     | 1,081  | 287          | 25           | 30            | 253           |
| high_range    | 62,540 | 0            | 0           | 57,680     | 2,753  | 141          | 35           | 236           | 1,695         |
| layers        | 35,696 | 0            | 0           | 32,995     | 1,373  | 152          | 55           | 77            | 1,044         |
| left_edge     | 27,825 | 0            | 0           | 25,112     | 1,831  | 195          | 39           | 53            | 595           |
| low_contrast  | 34,187 | 0            | 0           | 30,456     | 2,047  | 1,024        | 61           | 126           | 473           |
| slanted       | 18,936 | 0            | 0           | 17,605     | 1,045  | 154          | 46           | 30            | 56            |
| small_objects | 33,258 | 0            | 0           | 29,503     | 2,281  | 310          | 50           | 60            | 1,054         |

The misses are placed in the following table, with a reach of 12 pixels from a layer border or an image edge. Each figure is the share of the pixels of that kind that are missed.

| Scene         | layer border              | image edge              | elsewhere                |
|---------------|---------------------------|-------------------------|--------------------------|
| fronto        | 0 of 0                    | 5,922 of 48,432 (12.2%) | 25,361 of 945,168 (2.7%) |
| full_range    | 7,311 of 26,776 (27.3%)   | 6,240 of 48,646 (12.8%) | 18,553 of 858,856 (2.2%) |
| high_range    | 33,083 of 101,679 (32.5%) | 8,450 of 46,637 (18.1%) | 21,007 of 617,994 (3.4%) |
| layers        | 25,411 of 122,172 (20.8%) | 1,194 of 46,848 (2.5%)  | 9,091 of 759,799 (1.2%)  |
| left_edge     | 9,624 of 35,852 (26.8%)   | 5,631 of 47,268 (11.9%) | 12,570 of 829,626 (1.5%) |
| low_contrast  | 11,438 of 48,876 (23.4%)  | 2,770 of 48,744 (5.7%)  | 19,979 of 892,380 (2.2%) |
| slanted       | 0 of 0                    | 5,244 of 48,296 (10.9%) | 13,692 of 928,679 (1.5%) |
| small_objects | 14,075 of 57,826 (24.3%)  | 2,533 of 48,594 (5.2%)  | 16,650 of 876,965 (1.9%) |

The scores of the layers and the share of level pixels whose disparity lies within one disparity of that level's truth are given in the following table. Layers that each cover less than 1% of the image are merged into one row.

| Scene         | Layer             | Disparity      | Counted | Score | Quarter level | Half level |
|---------------|-------------------|----------------|---------|-------|---------------|------------|
| fronto        | plane             | 37.4 to 37.4   | 993,600 | 96.9% | 91.2%         | 98.1%      |
| fronto        | all               |                | 993,600 | 96.9% | 91.2%         | 98.1%      |
| full_range    | plane             | 0.0 to 254.9   | 857,278 | 96.8% | 90.1%         | 96.5%      |
| full_range    | near              | 255.0 to 255.0 | 77,000  | 94.4% | 92.9%         | 91.2%      |
| full_range    | all               |                | 934,278 | 96.6% | 90.3%         | 96.1%      |
| high_range    | background        | 30.0 to 46.0   | 284,150 | 90.4% | 88.7%         | 92.9%      |
| high_range    | wall              | 279.0 to 279.0 | 129,960 | 88.9% | 92.5%         | 81.2%      |
| high_range    | ramp              | 256.0 to 278.9 | 307,400 | 93.9% | 90.3%         | 94.4%      |
| high_range    | disc              | 268.0 to 268.0 | 44,800  | 95.1% | 97.2%         | 96.6%      |
| high_range    | all               |                | 766,310 | 91.8% | 90.5%         | 91.7%      |
| layers        | background        | 12.0 to 12.0   | 509,013 | 97.6% | 98.1%         | 98.2%      |
| layers        | panel             | 46.5 to 51.5   | 131,600 | 91.5% | 88.6%         | 92.9%      |
| layers        | box               | 80.0 to 80.0   | 177,085 | 98.6% | 98.5%         | 99.1%      |
| layers        | disc              | 120.0 to 120.0 | 79,121  | 97.1% | 97.9%         | 98.3%      |
| layers        | post              | 150.0 to 150.0 | 32,000  | 76.9% | 64.6%         | 83.4%      |
| layers        | all               |                | 928,819 | 96.2% | 95.6%         | 97.1%      |
| left_edge     | background        | 30.0 to 58.8   | 723,466 | 97.3% | 93.6%         | 97.3%      |
| left_edge     | near              | 148.1 to 200.0 | 189,280 | 95.7% | 92.7%         | 96.7%      |
| left_edge     | all               |                | 912,746 | 97.0% | 93.4%         | 97.2%      |
| low_contrast  | background        | 25.0 to 25.0   | 734,000 | 98.9% | 96.5%         | 95.1%      |
| low_contrast  | dim               | 60.0 to 60.0   | 256,000 | 89.7% | 96.9%         | 97.7%      |
| low_contrast  | all               |                | 990,000 | 96.5% | 96.6%         | 95.7%      |
| slanted       | plane             | 20.0 to 143.1  | 976,975 | 98.1% | 93.5%         | 97.9%      |
| slanted       | all               |                | 976,975 | 98.1% | 93.5%         | 97.9%      |
| small_objects | background        | 20.0 to 40.0   | 965,913 | 97.3% | 94.4%         | 97.5%      |
| small_objects | 24 smaller layers | 40.0 to 109.0  | 17,472  | 56.4% |               |            |
| small_objects | all               |                | 983,385 | 96.6% | 93.8%         | 96.9%      |

<!-- accuracy.py results-70: end -->

## 5 Causes of the Misses

Every scene now meets the target at both coarse counts. The scores before
and after the revision are compared in the following table.

| Scene         | Planned, 64 | Revised, 64 | Revised, 70 |
|---------------|-------------|-------------|-------------|
| fronto        | 47.58%      | 96.96%      | 96.85%      |
| full_range    | 42.77%      | 96.15%      | 96.56%      |
| layers        | 83.56%      | 96.23%      | 96.16%      |
| left_edge     | 57.94%      | 97.00%      | 96.95%      |
| low_contrast  | 61.93%      | 96.59%      | 96.55%      |
| slanted       | 56.86%      | 98.10%      | 98.06%      |
| small_objects | 62.01%      | 96.72%      | 96.62%      |

The model's output words agree with the second reading on every pixel of all
seven scenes at both counts (`make full-model-scenes`), so the misses below
belong to the algorithm.

Left-right failures are still most of the misses (87% to 95% of each scene's
misses at 64), but there are 4 to 22 times fewer of them. The quarter level
now lies within one disparity of the truth on 90.6% to 96.7% of the clean
blocks of a scene and the half level on 95.3% to 98.2%. Misses gather at
layer borders, where 20.5% to 32.2% of the pixels are missed at 64, against
1.2% to 2.6% away from borders and image edges. A window near a border covers
both layers, and the summed cost widens it by one pixel on each side at
every level.

The weak layers are these:

- The post of the layers scene (40 pixels wide at disparity 150) scores
  76.6%. Its inner 16 columns score 94.8% and the 12 columns at each side
  64.5%, nearly all of them left-right failures.
- Of the 24 squares of small_objects, those of 16 pixels or less score 0% to
  13% and those of 24 to 48 pixels 2% to 94%, 57.7% together. The smallest
  are 2 to 4 pixels wide at the quarter level, below the 7x7 window and the
  three summed columns, so the background wins.
- The dim panel of low_contrast (texture deviation 6 grey levels) scores
  89.7% although 96.9% of its quarter level and 97.7% of its half level are
  right. At full resolution the sensor noise of 1 grey level flips census
  bits of so faint a texture.
- The near object of full_range, at 255, scores 89.2% at 64 and 94.4% at 70.
  At 64 its half-level disparity of 127.5 lies at the top of the half-level
  range (0 to 127), so 80.8% of its half pixels take 127 and the clamped
  window cannot centre on the match. At 70 the half-level range reaches 139,
  and 46.4% of its half pixels take 127 and 44.8% take 128.

The range change lowers the other six scenes by 0.04 to 0.11 points, as
more coarse candidates compete with the true one. No other layer lies near
the top of either range.

No counted pixel has reason code 1 or 2, as section 4.7 of the specification
expects. Wrong valid pixels are at most 5.0% of a scene's misses. In
small_objects, 737 of the 1,040 pixels more than 16 off lie on the squares.

## 6 Not Checked

- The three changes of the revision were scored together. No run scored
  each change alone.
- The fronto variants at whole disparities from 36 to 40 were not rerun
  with the revised algorithm.
- Only the model is scored. The RTL is compared with the model by the
  top-level testbench.
- The scenes have no lens blur, vignetting, exposure difference between the
  eyes or rectification error.
- No real camera images were scored.

## 7 Disparities of 256 and Above

No scene of sections 3 and 4 reaches beyond 255, so the top of the range at
N = 70 was not scored. The scene high_range places three surfaces there
before a background at 30 to 46: a wall at 279 against the left border
(rows 40 to 399, seen from column 279 on), a ramp from 256 to 278.9 across
columns 720 to 1249, and a disc at 268. It was scored alone, with `--scenes`
naming a folder that holds only its file, so the blocks of sections 3 and 4
still cover seven scenes. At N = 70 it scores 91.84% (703,770 of 766,310
counted pixels), and its layers score as shown in the following table.

| Layer | Disparity | Counted | Score | Quarter level | Half level |
|---|---|---|---|---|---|
| background | 30.0 to 46.0 | 284,150 | 90.4% | 88.7% | 92.9% |
| wall | 279.0 | 129,960 | 88.9% | 92.5% | 81.2% |
| ramp | 256.0 to 278.9 | 307,400 | 93.9% | 90.3% | 94.4% |
| disc | 268.0 | 44,800 | 95.1% | 97.2% | 96.6% |
| all | | 766,310 | 91.8% | 90.5% | 91.7% |

Of the 62,540 misses, 57,680 are left-right failures and 2,753 median
failures. 141 valid pixels are 1 to 2 disparities off, 35 are 2 to 4, 236
are 4 to 16 and 1,695 more than 16. No counted pixel has reason code 1 or 2.
A layer border holds 33,083 misses (32.5% of its pixels), an image edge 8,450
(18.1%) and the rest 21,007 (3.4%). The counted pixels whose truth is 256 or
more number 482,160, of which 446,849 are hits, and the model gives 447,277
valid words of 256 or more, the largest 279.

The scene scores lower than the other seven. The wall sits at the top of
the range, as the near object of full_range does at N = 64, and scores 88.9%
against that object's 89.2%. Its half-level truth of 139.5 is the top of the
half range, and 81.2% of its half pixels take 139. Away from borders and
edges 6.0% of the wall's pixels are missed, and its first 12 columns in
view, whose matches lie at the left border of the right image, lose 55.4%.
The layer borders of the background, wall and ramp lose 31% to 40% of their
pixels, at or above the top of the other scenes (20.5% to 32.2% at 64). The
background rows 0 to 39, between the top edge and the wall, lose 10.6% of
their pixels, three quarters of them in the 8 rows next to either.

At N = 64 the scene scores 33.95%, because every near surface lies beyond
the range. `make full-accuracy` and `make check-accuracy` will therefore
fail on it at 64, as will the target of section 11.1 of the specification,
which asks for 90% in every scene at both counts. The model's output agrees
with the second reading on every word at both counts (`full-model-scenes` on
this scene alone, 28 s).

The model takes 1.7 s to 2.3 s on the scene at N = 70, and 1.8 s with
`--dump`. The whole `accuracy.py run` of the scene took 16.2 s, 10.8 s of it
rendering. The full-size runs find every file of `tests/cases/scenes`
(`SCENE_FILES`, `VC_SCENES` and the default `--scenes` of `accuracy.py`), so
the scene is part of `full-accuracy`, `full-model-scenes` and
`full-core-scenes` without a change to the make files.
