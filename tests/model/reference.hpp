// ===========================================================================
// reference.hpp : plain second reading of the core algorithm
// ===========================================================================
#pragma once

#include <algorithm>
#include <cstdint>
#include <cstdlib>

#include "hussar/model.hpp"

namespace reference {

using hussar::Disp;
using hussar::Flags;
using hussar::Image;
using hussar::Words;

inline int clamp(int value, int low, int high) { return value < low ? low : value > high ? high : value; }

// ---------------------------------------------------------------------------
// Pyramid and transforms
// ---------------------------------------------------------------------------

inline Image downscale(const Image &in) {
    Image out(in.width / 2, in.height / 2);
    for (int y = 0; y < out.height; ++y)
        for (int x = 0; x < out.width; ++x) {
            int sum = in.at(2 * x, 2 * y) + in.at(2 * x + 1, 2 * y) + in.at(2 * x, 2 * y + 1) +
                      in.at(2 * x + 1, 2 * y + 1);
            out.at(x, y) = uint8_t((sum + 2) >> 2);
        }
    return out;
}

inline uint32_t transform_at(const Image &img, int x, int y) {
    int centre = img.at(x, y);
    uint32_t rank = 0;
    uint32_t census = 0;
    int bit = 0;
    for (int dy = -3; dy <= 3; ++dy)
        for (int dx = -3; dx <= 3; ++dx) {
            if (dx == 0 && dy == 0)
                continue;
            int value = img.at(clamp(x + dx, 0, img.width - 1), clamp(y + dy, 0, img.height - 1));
            if (value < centre)
                ++rank;
            if ((dx + dy) % 2 == 0) {
                if (value >= centre)
                    census |= 1u << bit;
                ++bit;
            }
        }
    return rank << 24 | census;
}

inline Words transform(const Image &img) {
    Words out(img.width, img.height);
    for (int y = 0; y < img.height; ++y)
        for (int x = 0; x < img.width; ++x)
            out.at(x, y) = reference::transform_at(img, x, y);
    return out;
}

inline int cost(uint32_t a, uint32_t b) {
    uint32_t differ = (a ^ b) & 0xFFFFFFu;
    int hamming = 0;
    for (; differ; differ &= differ - 1)
        ++hamming;
    int rank_a = int(a >> 24 & 63);
    int rank_b = int(b >> 24 & 63);
    return hamming + (std::abs(rank_a - rank_b) >> 1);
}

// ---------------------------------------------------------------------------
// Summed cost
// ---------------------------------------------------------------------------

inline bool inside(int column, int width) { return column >= 0 && column < width; }

inline int summed_cost(const Words &own, const Words &other, bool right_reference, int x, int y, int d) {
    int step = right_reference ? d : -d;
    if (!inside(x + step, own.width))
        return 255;
    int sum = 0;
    for (int i = -1; i <= 1; ++i) {
        int column = clamp(x + i, 0, own.width - 1);
        int candidate = column + step;
        sum += inside(candidate, own.width) ? reference::cost(own.at(column, y), other.at(candidate, y)) : 63;
    }
    return sum;
}

// ---------------------------------------------------------------------------
// Coarse search, candidates 0 to count
// ---------------------------------------------------------------------------

inline void coarse_search(const Words &left, const Words &right, int count, Disp &disp_left, Disp &disp_right) {
    disp_left = Disp(left.width, left.height);
    disp_right = Disp(left.width, left.height);
    for (int y = 0; y < left.height; ++y)
        for (int x = 0; x < left.width; ++x) {
            int best_left = 0, best_right = 0;
            int cost_left = 256, cost_right = 256;
            for (int d = 0; d <= count; ++d) {
                int a = reference::summed_cost(left, right, false, x, y, d);
                if (a < cost_left) {
                    cost_left = a;
                    best_left = d;
                }

                // Right reference along the diagonal of the left-reference sums
                if (x + d > left.width - 1)
                    continue;
                a = reference::summed_cost(left, right, false, x + d, y, d);
                if (a < cost_right) {
                    cost_right = a;
                    best_right = d;
                }
            }
            disp_left.at(x, y) = uint16_t(best_left);
            disp_right.at(x, y) = uint16_t(best_right);
        }
}

// ---------------------------------------------------------------------------
// Seeded search, one reference at a time
// ---------------------------------------------------------------------------

inline int median3x3(const Disp &disp, int x, int y) {
    int values[9];
    int count = 0;
    for (int dy = -1; dy <= 1; ++dy)
        for (int dx = -1; dx <= 1; ++dx)
            values[count++] = disp.at(clamp(x + dx, 0, disp.width - 1), clamp(y + dy, 0, disp.height - 1));
    std::sort(values, values + 9);
    return values[4];
}

inline void seeded_search(const Words &own, const Words &other, const Disp &coarser, int dmax, bool right_reference,
                          Disp &disp, Flags &none) {
    disp = Disp(own.width, own.height);
    none = Flags(own.width, own.height);
    for (int y = 0; y < own.height; ++y)
        for (int x = 0; x < own.width; ++x) {
            int seed = reference::median3x3(coarser, x >> 1, y >> 1);
            int low = clamp(2 * seed - 7, 0, dmax - 16);
            int best = low;
            int best_cost = 256;
            bool any_inside = false;
            for (int d = low; d < low + 16; ++d) {
                int a = reference::summed_cost(own, other, right_reference, x, y, d);
                any_inside |= inside(right_reference ? x + d : x - d, own.width);
                if (a < best_cost) {
                    best_cost = a;
                    best = d;
                }
            }
            disp.at(x, y) = uint16_t(best);
            none.at(x, y) = any_inside ? 0 : 1;
        }
}

// ---------------------------------------------------------------------------
// Validation
// ---------------------------------------------------------------------------

inline hussar::Plane<uint16_t> validate(const Disp &left, const Disp &right, const Flags &none_left,
                                        int lr_threshold, int median_threshold) {
    hussar::Plane<uint16_t> out(left.width, left.height);
    for (int y = 0; y < left.height; ++y)
        for (int x = 0; x < left.width; ++x) {
            int d = left.at(x, y);
            int reason = 0;
            if (none_left.at(x, y))
                reason = 1;
            else if (x - d < 0)
                reason = 2;
            else if (std::abs(right.at(x - d, y) - d) > lr_threshold)
                reason = 3;
            else if (std::abs(d - reference::median3x3(left, x, y)) > median_threshold)
                reason = 4;
            out.at(x, y) = uint16_t(d | reason << 12 | (reason == 0 ? 0x8000 : 0));
        }
    return out;
}

// ---------------------------------------------------------------------------
// Whole core
// ---------------------------------------------------------------------------

inline hussar::Plane<uint16_t> run(const Image &left, const Image &right, int coarse_disp, int lr_threshold,
                                   int median_threshold) {
    Image pyramid[2][3] = {{left, {}, {}}, {right, {}, {}}};
    Words words[2][3];
    for (int eye = 0; eye < 2; ++eye) {
        for (int level = 1; level < 3; ++level)
            pyramid[eye][level] = reference::downscale(pyramid[eye][level - 1]);
        for (int level = 0; level < 3; ++level)
            words[eye][level] = reference::transform(pyramid[eye][level]);
    }

    Disp disp[2][3];
    Flags none[2][3];
    reference::coarse_search(words[0][2], words[1][2], coarse_disp, disp[0][2], disp[1][2]);
    for (int level = 1; level >= 0; --level) {
        int dmax = coarse_disp << (2 - level);
        for (int ref = 0; ref < 2; ++ref)
            reference::seeded_search(words[ref][level], words[1 - ref][level], disp[ref][level + 1], dmax, ref == 1,
                                     disp[ref][level], none[ref][level]);
    }

    return reference::validate(disp[0][0], disp[1][0], none[0][0], lr_threshold, median_threshold);
}

}  // namespace reference
