// ===========================================================================
// core.cpp : disparity core algorithm, bit-exact
// ===========================================================================
#include "hussar/model.hpp"

#include <algorithm>
#include <array>
#include <bitset>
#include <cstdlib>
#include <stdexcept>

namespace hussar {

namespace {

constexpr uint32_t kCensusMask = 0xffffff;
constexpr uint32_t kRankMask = 0x3f;
constexpr uint16_t kDisparityMask = 0x1ff;

enum Reference { kLeft = 0, kRight = 1 };

struct Match {
    int disparity;
    bool inside;
};

void require(bool condition, const std::string &message)
{
    if (!condition)
        throw std::invalid_argument(message);
}

template <class T>
bool well_formed(const Plane<T> &plane)
{
    return plane.width > 0 && plane.height > 0 && plane.data.size() == size_t(plane.width) * plane.height;
}

template <class A, class B>
bool same_size(const Plane<A> &a, const Plane<B> &b)
{
    return a.width == b.width && a.height == b.height;
}

int clamp_index(int value, int size)
{
    return std::min(std::max(value, 0), size - 1);
}

// Other-eye column of candidate d: x - d for the left reference, x + d for the right
int candidate_column(Reference reference, int x, int d)
{
    return reference == kLeft ? x - d : x + d;
}

// Argmin of the summed cost over disparities lo to lo+count-1, ties to the lower disparity
Match search_window(const Words &own, const Words &other, Reference reference, int x, int y, int lo, int count)
{
    Match best{lo, false};
    int best_cost = kCostOff + 1;

    for (int d = lo; d < lo + count; ++d) {
        int column = candidate_column(reference, x, d);
        if (column >= 0 && column <= other.width - 1)
            best.inside = true;

        int candidate_cost = summed_cost(own, other, reference == kRight, x, y, d);
        if (candidate_cost < best_cost) {
            best_cost = candidate_cost;
            best.disparity = d;
        }
    }
    return best;
}

}  // namespace

// ---------------------------------------------------------------------------
// Input checks
// ---------------------------------------------------------------------------

std::string input_error(const Image &left, const Image &right, const Config &cfg)
{
    if (!well_formed(left) || !well_formed(right))
        return "empty or malformed image";
    if (!same_size(left, right))
        return "image sizes differ: left " + std::to_string(left.width) + "x" + std::to_string(left.height) +
               ", right " + std::to_string(right.width) + "x" + std::to_string(right.height);
    if (left.width % 4 != 0 || left.height % 4 != 0)
        return "image size " + std::to_string(left.width) + "x" + std::to_string(left.height) +
               " is not a multiple of 4 in both directions";
    if (cfg.coarse_disp < kMinCoarseDisp || cfg.coarse_disp > kMaxCoarseDisp)
        return "coarse disparity count " + std::to_string(cfg.coarse_disp) + " outside " +
               std::to_string(kMinCoarseDisp) + " to " + std::to_string(kMaxCoarseDisp);
    if (cfg.lr_threshold < 0 || cfg.lr_threshold > kMaxThreshold)
        return "left-right threshold " + std::to_string(cfg.lr_threshold) + " outside 0 to " +
               std::to_string(kMaxThreshold);
    if (cfg.median_threshold < 0 || cfg.median_threshold > kMaxThreshold)
        return "median threshold " + std::to_string(cfg.median_threshold) + " outside 0 to " +
               std::to_string(kMaxThreshold);
    return "";
}

// ---------------------------------------------------------------------------
// Pyramid
// ---------------------------------------------------------------------------

Image downscale(const Image &in)
{
    require(well_formed(in) && in.width % 2 == 0 && in.height % 2 == 0, "downscale: image size must be even");

    Image out(in.width / 2, in.height / 2);
    for (int y = 0; y < out.height; ++y)
        for (int x = 0; x < out.width; ++x) {
            int sum = in.at(2 * x, 2 * y) + in.at(2 * x + 1, 2 * y) + in.at(2 * x, 2 * y + 1) +
                      in.at(2 * x + 1, 2 * y + 1);
            out.at(x, y) = uint8_t((sum + 2) >> 2);
        }
    return out;
}

// ---------------------------------------------------------------------------
// Rank and sparse census
// ---------------------------------------------------------------------------

uint32_t transform_at(const Image &img, int x, int y)
{
    require(x >= 0 && x < img.width && y >= 0 && y < img.height, "transform_at: pixel outside the image");

    int centre = img.at(x, y);
    uint32_t rank = 0;
    uint32_t census = 0;
    int bit = 0;

    // Raster order, dy outer, so census bit 0 is (-3, -3)
    for (int dy = -3; dy <= 3; ++dy)
        for (int dx = -3; dx <= 3; ++dx) {
            if (dx == 0 && dy == 0)
                continue;
            int value = img.at(clamp_index(x + dx, img.width), clamp_index(y + dy, img.height));

            if (value < centre)
                ++rank;
            if (((dx + dy) & 1) == 0) {
                if (value >= centre)
                    census |= 1u << bit;
                ++bit;
            }
        }
    return rank << 24 | census;
}

Words transform(const Image &img)
{
    Words words(img.width, img.height);
    for (int y = 0; y < img.height; ++y)
        for (int x = 0; x < img.width; ++x)
            words.at(x, y) = transform_at(img, x, y);
    return words;
}

// ---------------------------------------------------------------------------
// Matching cost
// ---------------------------------------------------------------------------

int cost(uint32_t a, uint32_t b)
{
    int hamming = int(std::bitset<24>((a ^ b) & kCensusMask).count());
    int rank_a = int(a >> 24 & kRankMask);
    int rank_b = int(b >> 24 & kRankMask);
    return hamming + (std::abs(rank_a - rank_b) >> 1);
}

int summed_cost(const Words &own, const Words &other, bool right_reference, int x, int y, int d)
{
    Reference reference = right_reference ? kRight : kLeft;
    int own_column = candidate_column(reference, x, d);
    if (own_column < 0 || own_column > other.width - 1)
        return kCostOff;

    // Three terms at clamped reference columns, each against its own candidate
    int sum = 0;
    for (int i = -1; i <= 1; ++i) {
        int xi = clamp_index(x + i, own.width);
        int column = candidate_column(reference, xi, d);
        bool inside = column >= 0 && column <= other.width - 1;
        sum += inside ? cost(own.at(xi, y), other.at(column, y)) : kTermOff;
    }
    return sum;
}

// ---------------------------------------------------------------------------
// Coarse search
// ---------------------------------------------------------------------------

void coarse_search(const Words &left, const Words &right, int ndisp, Disp &disp_left, Disp &disp_right)
{
    require(well_formed(left) && same_size(left, right), "coarse_search: transform sizes differ");
    require(ndisp >= 1, "coarse_search: no disparity to search");

    disp_left = Disp(left.width, left.height);
    disp_right = Disp(right.width, right.height);

    for (int y = 0; y < left.height; ++y)
        for (int x = 0; x < left.width; ++x) {
            disp_left.at(x, y) = uint16_t(search_window(left, right, kLeft, x, y, 0, ndisp + 1).disparity);

            // Right reference along the diagonal of the left-reference sums
            int best_cost = kCostOff + 1;
            int best = 0;
            for (int d = 0; d <= ndisp && x + d <= left.width - 1; ++d) {
                int candidate_cost = summed_cost(left, right, false, x + d, y, d);
                if (candidate_cost < best_cost) {
                    best_cost = candidate_cost;
                    best = d;
                }
            }
            disp_right.at(x, y) = uint16_t(best);
        }
}

// ---------------------------------------------------------------------------
// Seeded search
// ---------------------------------------------------------------------------

int window_low(int seed, int dmax)
{
    // Upper bound first, so that a range narrower than the window still gives 0
    return std::max(0, std::min(2 * seed - 7, dmax - kWindow));
}

void seeded_search(const Words &left, const Words &right, const Disp &seed_left, const Disp &seed_right,
                   int dmax, Disp &disp_left, Disp &disp_right, Flags &none_left, Flags &none_right)
{
    require(well_formed(left) && same_size(left, right), "seeded_search: transform sizes differ");
    require(same_size(seed_left, seed_right) && seed_left.width >= (left.width + 1) / 2 &&
                seed_left.height >= (left.height + 1) / 2,
            "seeded_search: seed planes do not cover the level");
    require(dmax >= kWindow, "seeded_search: Dmax below the window size");

    disp_left = Disp(left.width, left.height);
    disp_right = Disp(left.width, left.height);
    none_left = Flags(left.width, left.height);
    none_right = Flags(left.width, left.height);

    for (int y = 0; y < left.height; ++y)
        for (int x = 0; x < left.width; ++x) {
            int lo_left = window_low(seed_at(seed_left, x, y), dmax);
            int lo_right = window_low(seed_at(seed_right, x, y), dmax);
            Match match_left = search_window(left, right, kLeft, x, y, lo_left, kWindow);
            Match match_right = search_window(right, left, kRight, x, y, lo_right, kWindow);

            disp_left.at(x, y) = uint16_t(match_left.disparity);
            disp_right.at(x, y) = uint16_t(match_right.disparity);
            none_left.at(x, y) = match_left.inside ? 0 : 1;
            none_right.at(x, y) = match_right.inside ? 0 : 1;
        }
}

// ---------------------------------------------------------------------------
// Validation and output word
// ---------------------------------------------------------------------------

uint16_t median3x3(const Disp &disp, int x, int y)
{
    std::array<uint16_t, 9> values{};
    int count = 0;

    for (int dy = -1; dy <= 1; ++dy)
        for (int dx = -1; dx <= 1; ++dx)
            values[count++] = disp.at(clamp_index(x + dx, disp.width), clamp_index(y + dy, disp.height));

    std::sort(values.begin(), values.end());
    return values[4];
}

uint16_t seed_at(const Disp &coarser, int x, int y)
{
    return median3x3(coarser, x >> 1, y >> 1);
}

Plane<uint16_t> validate(const Disp &disp_left, const Disp &disp_right, const Flags &none_left,
                         const Config &cfg)
{
    require(well_formed(disp_left) && same_size(disp_left, disp_right) && same_size(disp_left, none_left),
            "validate: plane sizes differ");

    Plane<uint16_t> out(disp_left.width, disp_left.height);
    for (int y = 0; y < out.height; ++y)
        for (int x = 0; x < out.width; ++x) {
            int d = disp_left.at(x, y);
            Reason reason = kValid;

            // Checks in priority order
            if (none_left.at(x, y))
                reason = kNoCandidate;
            else if (x - d < 0)
                reason = kOutOfView;
            else if (std::abs(disp_right.at(x - d, y) - d) > cfg.lr_threshold)
                reason = kLeftRight;
            else if (std::abs(d - median3x3(disp_left, x, y)) > cfg.median_threshold)
                reason = kMedian;

            uint16_t valid = reason == kValid ? 1 : 0;
            out.at(x, y) = uint16_t((d & kDisparityMask) | reason << 12 | valid << 15);
        }
    return out;
}

// ---------------------------------------------------------------------------
// Whole core
// ---------------------------------------------------------------------------

Result run(const Image &left, const Image &right, const Config &cfg)
{
    std::string error = input_error(left, right, cfg);
    if (!error.empty())
        throw std::invalid_argument(error);

    Result result;

    // Pyramid and transforms
    result.pyramid[kLeft][0] = left;
    result.pyramid[kRight][0] = right;
    for (int eye : {kLeft, kRight}) {
        for (int level = 1; level <= 2; ++level)
            result.pyramid[eye][level] = downscale(result.pyramid[eye][level - 1]);
        for (int level = 0; level <= 2; ++level)
            result.transform[eye][level] = transform(result.pyramid[eye][level]);
    }

    // Coarse level, which always has a candidate
    coarse_search(result.transform[kLeft][2], result.transform[kRight][2], cfg.coarse_disp,
                  result.disp[kLeft][2], result.disp[kRight][2]);
    for (int reference : {kLeft, kRight})
        result.none[reference][2] = Flags(result.disp[reference][2].width, result.disp[reference][2].height);

    // Half then full level, Dmax 2N and 4N
    for (int level = 1; level >= 0; --level) {
        int dmax = cfg.coarse_disp << (2 - level);
        seeded_search(result.transform[kLeft][level], result.transform[kRight][level],
                      result.disp[kLeft][level + 1], result.disp[kRight][level + 1], dmax,
                      result.disp[kLeft][level], result.disp[kRight][level],
                      result.none[kLeft][level], result.none[kRight][level]);
    }

    result.out = validate(result.disp[kLeft][0], result.disp[kRight][0], result.none[kLeft][0], cfg);
    return result;
}

}  // namespace hussar
