# Algorithm Study Before the Revision of Section 4

The first accuracy run of the model (section 2 of `runs/accuracy.md`) missed
the 90% requirement on every scene. Before section 4 was revised, the
candidate changes were tried one by one on scratch copies of the model at
commit c0427fa, switched by environment variables. The copies are not kept.
The scenes, the renderer and the scoring were the committed ones and were not
changed. Three scenes were used for the ablation (fronto, layers, slanted),
and the chosen combination was then run on all seven.

## Candidates

| Name | Change |
|---|---|
| pyramid filter | binomial 5-tap filter before each 2:1 decimation instead of the 2x2 mean |
| seed median | seed = 3x3 median of the coarser map, instead of the co-sited value |
| coarse sum 3x1 / 3x3 | coarse cost summed over three adjacent pixels, or a 3x3 box |
| seeded sum 3x1 | half and full cost summed over three adjacent reference pixels |
| coarse candidate N | coarse search over 0 to N instead of 0 to N - 1 |

## Scores

Score is the share of non-occluded pixels that are valid and within one
disparity of the truth, at coarse count 64.

| Pyramid filter | Seed median | Coarse sum | Seeded sum | Candidate N | fronto | layers | slanted |
|---|---|---|---|---|---|---|---|
| no | no | none | none | no | 47.6 | 83.6 | 56.9 |
| no | yes | none | none | no | 80.3 | 91.1 | 85.9 |
| yes | no | none | none | no | 59.2 | 84.3 | 66.1 |
| yes | yes | none | none | no | 82.2 | 90.6 | 86.9 |
| yes | yes | 3x3 | none | no | 83.1 | 92.8 | 87.9 |
| no | no | none | 3x1 | no | 62.1 | 87.3 | 68.6 |
| no | no | 3x1 | 3x1 | no | 84.1 | 93.1 | 88.8 |
| no | no | 3x3 | 3x1 | no | 95.5 | 96.0 | 96.2 |
| no | yes | none | 3x1 | no | 94.5 | 94.3 | 96.3 |
| no | yes | 3x1 | 3x1 | no | 97.0 | 96.2 | 98.1 |
| yes | yes | 3x1 | 3x1 | no | 97.3 | 95.1 | 98.2 |

A seed median over the row only (1x3) instead of 3x3 gave 90.2 on fronto and
89.6 on full_range with the coarse and seeded 3x1 sums, so the 3x3 median was
kept.

Without candidate N the full_range scene stayed at 89.8%: its object at
disparity 255 scored 12.0%, because its quarter disparity of 63.75 has no
candidate within half a quarter pixel. With candidate N the object scored
89.2% and the scene 96.2%.

## Decision

Seed median 3x3, coarse sum 3x1, seeded sum 3x1 and candidate N, with the 2x2
mean pyramid kept. The 3x3 coarse sum scored about as well without the seed
median, but needs two rows of 65 summed costs in block RAM and the same
longer schedule. The pyramid filter added little and costs extra row
buffers. The chosen set gave 96.2% to 98.1% on all seven scenes, recorded
with its misses in `runs/accuracy.md`.
