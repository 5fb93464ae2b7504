// ===========================================================================
// test_model.cpp : unit tests of the core model
// ===========================================================================
#include <algorithm>
#include <cstdint>
#include <cstdlib>
#include <fstream>
#include <iostream>
#include <iterator>
#include <stdexcept>
#include <string>
#include <vector>

#include "hussar/model.hpp"
#include "reference.hpp"

using namespace hussar;

namespace {

// ---------------------------------------------------------------------------
// Checks
// ---------------------------------------------------------------------------

int check_count = 0;
int failure_count = 0;
std::string scratch_dir = "/tmp";

void expect_equal(long long actual, long long expected, const char *text, int line) {
    ++check_count;
    if (actual == expected)
        return;
    ++failure_count;
    std::cout << "  line " << line << ": " << text << " is " << actual << ", expected " << expected << "\n";
}

#define EXPECT_EQ(actual, expected) \
    expect_equal(static_cast<long long>(actual), static_cast<long long>(expected), #actual, __LINE__)
#define EXPECT_TRUE(condition) expect_equal((condition) ? 1 : 0, 1, #condition, __LINE__)

// ---------------------------------------------------------------------------
// Words and images
// ---------------------------------------------------------------------------

constexpr uint32_t kCensusAll = 0xFFFFFF;

uint32_t word(int rank, uint32_t census) { return uint32_t(rank) << 24 | census; }

uint32_t census_without(const std::vector<int> &bits) {
    uint32_t census = kCensusAll;
    for (int bit : bits)
        census &= ~(1u << bit);
    return census;
}

// Census with the low k bits set and rank 0 costs exactly k against the zero word.
uint32_t costing(int k) { return (1u << k) - 1; }

// Offsets of census bits 0 to 23
const int kCensusOffsets[24][2] = {
    {-3, -3}, {-1, -3}, {+1, -3}, {+3, -3},
    {-2, -2}, {0, -2},  {+2, -2},
    {-3, -1}, {-1, -1}, {+1, -1}, {+3, -1},
    {-2, 0},  {+2, 0},
    {-3, +1}, {-1, +1}, {+1, +1}, {+3, +1},
    {-2, +2}, {0, +2},  {+2, +2},
    {-3, +3}, {-1, +3}, {+1, +3}, {+3, +3},
};

int census_bit(int dx, int dy) {
    for (int bit = 0; bit < 24; ++bit)
        if (kCensusOffsets[bit][0] == dx && kCensusOffsets[bit][1] == dy)
            return bit;
    return -1;
}

uint32_t random_state = 12345;

uint32_t random_next() {
    random_state = random_state * 1664525u + 1013904223u;
    return random_state >> 8;
}

// Smooth random texture with detail at every pyramid level
Image texture(int width, int height, uint32_t seed) {
    random_state = seed;
    Image img(width, height);
    std::vector<int> fine(size_t(width) * height);
    for (int &value : fine)
        value = int(random_next() % 256);
    for (int y = 0; y < height; ++y)
        for (int x = 0; x < width; ++x) {
            int sum = 0;
            for (int k = 0; k < 3; ++k)
                sum += fine[size_t(y) * width + std::min(x + k, width - 1)];
            img.at(x, y) = uint8_t(sum / 3);
        }
    return img;
}

Words zero_words(int width, int height) { return Words(width, height, 0); }
Words flat_words(int width, int height, uint32_t value) { return Words(width, height, value); }

bool same(const Plane<uint16_t> &a, const Plane<uint16_t> &b) {
    return a.width == b.width && a.height == b.height && a.data == b.data;
}
bool same_bytes(const Plane<uint8_t> &a, const Plane<uint8_t> &b) {
    return a.width == b.width && a.height == b.height && a.data == b.data;
}
bool same_words(const Words &a, const Words &b) {
    return a.width == b.width && a.height == b.height && a.data == b.data;
}

// ---------------------------------------------------------------------------
// Pyramid
// ---------------------------------------------------------------------------

void test_pyramid_rounding() {
    struct Block {
        int values[4];
        int mean;
    };
    const Block blocks[8] = {
        {{1, 2, 2, 2}, 2},     {{0, 0, 0, 1}, 0},         {{0, 0, 1, 1}, 1},         {{1, 1, 1, 2}, 1},
        {{0, 0, 0, 2}, 1},     {{255, 255, 255, 255}, 255}, {{254, 255, 255, 255}, 255}, {{10, 20, 30, 41}, 25},
    };
    Image in(8, 4, 0);
    for (int i = 0; i < 8; ++i) {
        int x = 2 * (i % 4);
        int y = 2 * (i / 4);
        in.at(x, y) = uint8_t(blocks[i].values[0]);
        in.at(x + 1, y) = uint8_t(blocks[i].values[1]);
        in.at(x, y + 1) = uint8_t(blocks[i].values[2]);
        in.at(x + 1, y + 1) = uint8_t(blocks[i].values[3]);
    }

    Image out = downscale(in);
    EXPECT_EQ(out.width, 4);
    EXPECT_EQ(out.height, 2);
    if (out.width != 4 || out.height != 2)
        return;
    for (int i = 0; i < 8; ++i)
        EXPECT_EQ(out.at(i % 4, i / 4), blocks[i].mean);
}

// ---------------------------------------------------------------------------
// Transforms
// ---------------------------------------------------------------------------

// Flat image of 100 with one pixel of 50. The marker is seen at every window
// position that the border clamps onto it.
void test_edge_replication() {
    struct Case {
        int centre_x, centre_y, marker_x, marker_y, rank;
        std::vector<int> cleared;
    };
    const Case cases[] = {
        {5, 0, 6, 0, 4, {2, 9}},               // top
        {5, 8, 4, 8, 4, {14, 21}},             // bottom
        {0, 4, 0, 5, 4, {13, 14}},             // left
        {9, 4, 9, 3, 4, {9, 10}},              // right
        {1, 1, 0, 0, 9, {0, 1, 4, 7, 8}},      // top left
        {9, 0, 9, 1, 4, {15, 16}},             // top right
        {0, 8, 0, 7, 4, {7, 8}},               // bottom left
        {8, 7, 9, 8, 9, {15, 16, 19, 22, 23}}, // bottom right
    };
    for (const Case &c : cases) {
        Image img(10, 9, 100);
        img.at(c.marker_x, c.marker_y) = 50;
        uint32_t expected = word(c.rank, census_without(c.cleared));
        EXPECT_EQ(transform_at(img, c.centre_x, c.centre_y), expected);
        Words words = transform(img);
        EXPECT_EQ(words.at(c.centre_x, c.centre_y), expected);
    }
}

void test_rank_strictly_less() {
    Image img(9, 9, 200);
    img.at(4, 4) = 100;
    img.at(3, 3) = 99;    // bit 8
    img.at(5, 3) = 100;   // bit 9, equal
    img.at(4, 2) = 101;   // bit 5
    img.at(2, 4) = 100;   // bit 11, equal
    img.at(6, 4) = 99;    // bit 12
    img.at(3, 4) = 99;    // odd offset, rank only
    img.at(8, 4) = 0;     // outside the window
    img.at(0, 0) = 0;     // outside the window
    EXPECT_EQ(transform_at(img, 4, 4), word(3, census_without({8, 12})));

    Image flat(9, 9, 77);
    EXPECT_EQ(transform_at(flat, 4, 4), word(0, kCensusAll));

    Image peak(9, 9, 0);
    peak.at(4, 4) = 255;
    EXPECT_EQ(transform_at(peak, 4, 4), word(48, 0));

    Image pit(9, 9, 255);
    pit.at(4, 4) = 0;
    EXPECT_EQ(transform_at(pit, 4, 4), word(0, kCensusAll));
}

void test_census_equal_sets_bit() {
    Image img(9, 9, 100);
    for (int bit = 0; bit < 24; ++bit)
        img.at(4 + kCensusOffsets[bit][0], 4 + kCensusOffsets[bit][1]) = uint8_t(bit % 2 ? 100 : 101);
    EXPECT_EQ(transform_at(img, 4, 4), word(0, kCensusAll));

    img.at(4, 4) = 101;
    uint32_t census = 0;
    for (int bit = 0; bit < 24; bit += 2)
        census |= 1u << bit;
    EXPECT_EQ(transform_at(img, 4, 4), word(36, census));
}

void test_census_bit_order() {
    for (int dy = -3; dy <= 3; ++dy)
        for (int dx = -3; dx <= 3; ++dx) {
            if (dx == 0 && dy == 0)
                continue;
            Image img(9, 9, 100);
            img.at(4 + dx, 4 + dy) = 50;
            int bit = census_bit(dx, dy);
            uint32_t census = bit < 0 ? kCensusAll : census_without({bit});
            EXPECT_EQ(transform_at(img, 4, 4), word(1, census));
        }

    struct Named {
        int dx, dy, bit;
    };
    for (const Named &n : {Named{-3, -3, 0}, Named{-2, 0, 11}, Named{2, 0, 12}, Named{3, 3, 23}}) {
        Image img(9, 9, 100);
        img.at(4 + n.dx, 4 + n.dy) = 50;
        EXPECT_EQ(transform_at(img, 4, 4) & kCensusAll, kCensusAll & ~(1u << n.bit));
    }
}

void test_transform_plane() {
    Image img = texture(23, 17, 7);
    Words words = transform(img);
    EXPECT_EQ(words.width, 23);
    EXPECT_EQ(words.height, 17);
    if (words.width != 23 || words.height != 17)
        return;
    int mismatches = 0;
    for (int y = 0; y < 17; ++y)
        for (int x = 0; x < 23; ++x)
            if (words.at(x, y) != reference::transform_at(img, x, y) || transform_at(img, x, y) != words.at(x, y))
                ++mismatches;
    EXPECT_EQ(mismatches, 0);
}

// ---------------------------------------------------------------------------
// Cost
// ---------------------------------------------------------------------------

void test_cost() {
    EXPECT_EQ(cost(word(10, 0), word(13, 0)), 1);
    EXPECT_EQ(cost(word(13, 0), word(10, 0)), 1);
    EXPECT_EQ(cost(word(10, 0), word(11, 0)), 0);
    EXPECT_EQ(cost(word(10, 0), word(12, 0)), 1);
    EXPECT_EQ(cost(word(0, 0xB), word(5, 0x6)), 5);
    EXPECT_EQ(cost(word(0, 0), word(48, kCensusAll)), 48);
    EXPECT_EQ(cost(word(17, 0x5A5A5A), word(17, 0x5A5A5A)), 0);
    EXPECT_EQ(cost(word(48, 0x800001), word(1, 0x000001)), 24);
    EXPECT_EQ(kTermOff, 63);
    EXPECT_EQ(kCostOff, 255);
}

// Left column a holds a + 1 census bits from bit 12 and right column b holds
// b + 1 bits from bit 0, so an in-image term costs a + b + 2 in either
// reference. Row 0 is all zero.
void test_summed_cost() {
    Words left(8, 2, 0), right(8, 2, 0);
    for (int x = 0; x < 8; ++x) {
        left.at(x, 1) = costing(x + 1) << 12;
        right.at(x, 1) = costing(x + 1);
    }

    struct Case {
        int x, d, sum;
    };

    // Left reference, terms at left columns xi against right columns xi - d
    const Case left_cases[] = {
        {4, 2, 24},     // columns 3, 4, 5 against 1, 2, 3
        {0, 0, 8},      // columns 0, 0, 1 against 0, 0, 1
        {7, 0, 46},     // columns 6, 7, 7 against 6, 7, 7
        {7, 2, 40},     // columns 6, 7, 7 against 4, 5, 5
        {2, 2, 73},     // term -1 off the image
        {3, 3, 75},     // term -1 off the image
        {1, 2, 255},    // candidate of x off the image
        {0, 1, 255},
        {7, 8, 255},
    };
    for (const Case &c : left_cases)
        EXPECT_EQ(summed_cost(left, right, false, c.x, 1, c.d), c.sum);

    // Right reference, terms at right columns xi against left columns xi + d
    const Case right_cases[] = {
        {2, 1, 21},     // columns 1, 2, 3 against 2, 3, 4
        {0, 0, 8},      // columns 0, 0, 1 against 0, 0, 1
        {7, 0, 46},     // columns 6, 7, 7 against 6, 7, 7
        {0, 3, 17},     // columns 0, 0, 1 against 3, 3, 4
        {5, 2, 89},     // term +1 off the image
        {4, 3, 87},     // term +1 off the image
        {6, 2, 255},    // candidate of x off the image
        {5, 3, 255},
        {0, 8, 255},
    };
    for (const Case &c : right_cases)
        EXPECT_EQ(summed_cost(right, left, true, c.x, 1, c.d), c.sum);

    EXPECT_EQ(summed_cost(left, right, false, 4, 0, 2), 0);
    EXPECT_EQ(summed_cost(right, left, true, 2, 0, 1), 0);

    // Highest sum with the candidate inside: one term off and two at 48
    Words high(4, 1, word(48, kCensusAll));
    Words low(4, 1, 0);
    EXPECT_EQ(summed_cost(high, low, false, 1, 0, 1), 159);
    EXPECT_EQ(summed_cost(low, high, true, 2, 0, 1), 159);
}

// ---------------------------------------------------------------------------
// Coarse search
// ---------------------------------------------------------------------------

// Columns first to first + count - 1 of row y cost k each against a zero word.
void set_costs(Words &words, int y, int first, int count, int k) {
    for (int x = first; x < first + count; ++x)
        words.at(x, y) = costing(k);
}

// With a zero left row, AL(x, d) is the sum of the right-row costs at x - 1 - d
// to x + 1 - d, and with a zero right row it is the sum of the left-row costs
// at x - 1 to x + 1.
void test_coarse_tie_lower() {
    Words left = zero_words(32, 1);
    Words right = flat_words(32, 1, costing(16));
    set_costs(right, 0, 20, 3, 0);     // x 25: d 4 sums to 0
    set_costs(right, 0, 13, 3, 0);     // x 25: d 11 sums to 0
    Disp disp_left(32, 1), disp_right(32, 1);
    coarse_search(left, right, 16, disp_left, disp_right);
    EXPECT_EQ(disp_left.at(25, 0), 4);

    right.at(22, 0) = costing(1);
    coarse_search(left, right, 16, disp_left, disp_right);
    EXPECT_EQ(disp_left.at(25, 0), 11);

    Words left_ref = flat_words(32, 1, costing(16));
    Words right_ref = zero_words(32, 1);
    set_costs(left_ref, 0, 8, 3, 0);   // x 5: AL(9, 4) is 0
    set_costs(left_ref, 0, 15, 3, 0);  // x 5: AL(16, 11) is 0
    coarse_search(left_ref, right_ref, 16, disp_left, disp_right);
    EXPECT_EQ(disp_right.at(5, 0), 4);

    left_ref.at(10, 0) = costing(1);
    coarse_search(left_ref, right_ref, 16, disp_left, disp_right);
    EXPECT_EQ(disp_right.at(5, 0), 11);
}

// N itself is a candidate in both references.
void test_coarse_range() {
    Words left = zero_words(32, 1);
    Words right = flat_words(32, 1, costing(16));
    set_costs(right, 0, 16, 3, 0);     // x 25: d 8 sums to 0, d 7 to 16
    Disp disp_left(32, 1), disp_right(32, 1);
    coarse_search(left, right, 8, disp_left, disp_right);
    EXPECT_EQ(disp_left.at(25, 0), 8);
    coarse_search(left, right, 7, disp_left, disp_right);
    EXPECT_EQ(disp_left.at(25, 0), 7);

    right = flat_words(32, 1, costing(16));
    set_costs(right, 0, 15, 3, 0);     // x 25: d 9 sums to 0, d 8 to 16
    set_costs(right, 0, 22, 3, 1);     // x 25: d 2 sums to 3
    coarse_search(left, right, 8, disp_left, disp_right);
    EXPECT_EQ(disp_left.at(25, 0), 2);
    coarse_search(left, right, 9, disp_left, disp_right);
    EXPECT_EQ(disp_left.at(25, 0), 9);

    Words left_ref = flat_words(32, 1, costing(16));
    Words right_ref = zero_words(32, 1);
    set_costs(left_ref, 0, 12, 3, 0);  // x 5: AL(13, 8) is 0, AL(12, 7) is 16
    coarse_search(left_ref, right_ref, 8, disp_left, disp_right);
    EXPECT_EQ(disp_right.at(5, 0), 8);
    coarse_search(left_ref, right_ref, 7, disp_left, disp_right);
    EXPECT_EQ(disp_right.at(5, 0), 7);
}

// The right reference takes AL(x + d, d), whose term -1 lies off the image at
// x = 0 for every d above 0. The right-reference sum AR(0, 3) would be 0.
void test_coarse_diagonal() {
    Words left = flat_words(16, 1, costing(16));
    Words right = zero_words(16, 1);
    set_costs(left, 0, 0, 2, 20);
    set_costs(left, 0, 3, 2, 0);
    Disp disp_left(16, 1), disp_right(16, 1);
    coarse_search(left, right, 8, disp_left, disp_right);
    EXPECT_EQ(disp_right.at(0, 0), 0);     // AL(0, 0) 60, AL(3, 3) 63
    EXPECT_EQ(disp_right.at(1, 0), 2);     // AL(3, 2) and AL(4, 3) both 16
}

// Only d with x + d <= W - 1 takes part in the right reference. Left and
// right words use separate census bits, so their costs add.
void test_coarse_right_edge() {
    Words left(16, 1, costing(8) << 12);
    Words right(16, 1, costing(8));
    right.at(13, 0) = costing(4);
    right.at(6, 0) = 0;
    right.at(7, 0) = 0;
    Disp disp_left(16, 1), disp_right(16, 1);
    coarse_search(left, right, 8, disp_left, disp_right);
    EXPECT_EQ(disp_right.at(13, 0), 2);    // AL(15, 2) 40, a clamped AL(15, 8) would be 24
    EXPECT_EQ(disp_right.at(15, 0), 0);
}

// In-image candidates cost 48 a term, and every column that a wrapped or
// zeroed read could reach would cost 0.
void test_coarse_off_image() {
    Words left = zero_words(8, 1);
    Words right = zero_words(8, 1);
    right.at(0, 0) = word(48, kCensusAll);
    right.at(1, 0) = word(48, kCensusAll);
    Disp disp_left(8, 1), disp_right(8, 1);
    coarse_search(left, right, 8, disp_left, disp_right);
    EXPECT_EQ(disp_left.at(1, 0), 0);      // AL 96, 159, then 255
    EXPECT_EQ(disp_left.at(0, 0), 0);      // AL 144, then 255

    left = zero_words(8, 1);
    right = zero_words(8, 1);
    left.at(6, 0) = word(48, kCensusAll);
    left.at(7, 0) = word(48, kCensusAll);
    coarse_search(left, right, 8, disp_left, disp_right);
    EXPECT_EQ(disp_right.at(6, 0), 0);
    EXPECT_EQ(disp_right.at(7, 0), 0);
}

void test_coarse_shift() {
    const int width = 40, shift = 5;
    Words left(width, 2), right(width, 2);
    random_state = 99;
    for (int y = 0; y < 2; ++y)
        for (int x = 0; x < width; ++x)
            left.at(x, y) = word(int(random_next() % 49), random_next() & kCensusAll);
    for (int y = 0; y < 2; ++y)
        for (int x = 0; x < width; ++x)
            right.at(x, y) = x + shift < width ? left.at(x + shift, y) : word(0, random_next() & kCensusAll);

    // The sums at x = shift (left) and x = 0 (right) carry an off-image term.
    Disp disp_left(width, 2), disp_right(width, 2);
    coarse_search(left, right, 16, disp_left, disp_right);
    int wrong_left = 0, wrong_right = 0;
    for (int y = 0; y < 2; ++y)
        for (int x = 0; x < width; ++x) {
            if (x > shift && disp_left.at(x, y) != shift)
                ++wrong_left;
            if (x > 0 && x + shift < width && disp_right.at(x, y) != shift)
                ++wrong_right;
        }
    EXPECT_EQ(wrong_left, 0);
    EXPECT_EQ(wrong_right, 0);
}

// ---------------------------------------------------------------------------
// Seed median
// ---------------------------------------------------------------------------

void test_seed_at() {
    Disp interior(5, 4, 0);
    const int values[9] = {7, 3, 9, 1, 5, 8, 2, 6, 4};
    for (int i = 0; i < 9; ++i)
        interior.at(1 + i % 3, i / 3) = uint16_t(values[i]);
    EXPECT_EQ(seed_at(interior, 4, 2), 5);
    EXPECT_EQ(seed_at(interior, 5, 3), 5);
    EXPECT_EQ(seed_at(interior, 4, 4), 2);     // 1 5 8 2 6 4 0 0 0

    Disp outlier(5, 4, 30);
    outlier.at(2, 1) = 90;
    EXPECT_EQ(seed_at(outlier, 4, 2), 30);

    // Corner (0, 0) sees pixel (0, 0) four times and its two neighbours twice.
    Disp corner(4, 3, 90);
    corner.at(0, 0) = 10;
    corner.at(1, 0) = 20;
    corner.at(0, 1) = 30;
    corner.at(1, 1) = 40;
    EXPECT_EQ(seed_at(corner, 0, 0), 20);
    EXPECT_EQ(seed_at(corner, 1, 1), 20);

    Disp bottom_right(4, 3, 0);
    bottom_right.at(3, 2) = 200;
    bottom_right.at(2, 2) = 100;
    bottom_right.at(3, 1) = 100;
    EXPECT_EQ(seed_at(bottom_right, 7, 5), 100);
    EXPECT_EQ(seed_at(bottom_right, 6, 4), 100);

    Disp top(5, 3, 0);
    const int row0[3] = {10, 50, 60};
    const int row1[3] = {20, 30, 40};
    for (int i = 0; i < 3; ++i) {
        top.at(1 + i, 0) = uint16_t(row0[i]);
        top.at(1 + i, 1) = uint16_t(row1[i]);
    }
    EXPECT_EQ(seed_at(top, 4, 1), 40);
}

// ---------------------------------------------------------------------------
// Seeded search
// ---------------------------------------------------------------------------

void test_window_low() {
    EXPECT_EQ(window_low(0, 128), 0);
    EXPECT_EQ(window_low(3, 128), 0);
    EXPECT_EQ(window_low(4, 128), 1);
    EXPECT_EQ(window_low(20, 128), 33);
    EXPECT_EQ(window_low(59, 128), 111);
    EXPECT_EQ(window_low(60, 128), 112);
    EXPECT_EQ(window_low(63, 128), 112);
    EXPECT_EQ(window_low(123, 256), 239);
    EXPECT_EQ(window_low(124, 256), 240);
    EXPECT_EQ(window_low(127, 256), 240);
    EXPECT_EQ(window_low(139, 280), 264);
}

struct Seeded {
    Words left, right;
    Disp seed_left, seed_right;
    Disp disp_left, disp_right;
    Flags none_left, none_right;

    Seeded(int width, int height, uint32_t left_fill, uint32_t right_fill)
        : left(width, height, left_fill), right(width, height, right_fill), seed_left(width / 2, height / 2, 0),
          seed_right(width / 2, height / 2, 0), disp_left(width, height), disp_right(width, height),
          none_left(width, height, 0), none_right(width, height, 0) {}

    void seeds(int value) {
        seed_left = Disp(seed_left.width, seed_left.height, uint16_t(value));
        seed_right = Disp(seed_right.width, seed_right.height, uint16_t(value));
    }

    void search(int dmax) {
        seeded_search(left, right, seed_left, seed_right, dmax, disp_left, disp_right, none_left, none_right);
    }
};

// Seed 20 gives the window 33 to 48. Three zero-cost columns sum to 0 at their
// centre and to 16 one disparity either side.
void test_seeded_window() {
    Seeded s(200, 4, 0, costing(16));
    s.seeds(20);
    s.seed_left.at(90, 1) = 60;            // co-sited outlier, median still 20
    for (int x = 0; x < 100; ++x)
        s.seed_left.at(x, 0) = 0;
    set_costs(s.right, 3, 147, 3, 0);      // x 180: d 32 sums to 0, x 181: d 33
    set_costs(s.right, 3, 139, 3, 1);      // x 180: d 40 sums to 3
    set_costs(s.right, 3, 135, 3, 1);      // x 180: d 44 sums to 3
    set_costs(s.right, 3, 130, 3, 0);      // x 180: d 49 sums to 0
    s.search(128);
    EXPECT_EQ(s.disp_left.at(180, 3), 40);
    EXPECT_EQ(s.disp_left.at(181, 3), 33);
    EXPECT_EQ(s.none_left.at(180, 3), 0);

    // Row 1 takes the median over seed rows 0, 0 and 1, which is 0, so its
    // window is 0 to 15. Row 3 takes rows 0, 1 and 1.
    set_costs(s.right, 1, 169, 3, 1);      // x 180: d 10 sums to 3
    set_costs(s.right, 1, 149, 3, 0);      // x 180: d 30 sums to 0
    s.search(128);
    EXPECT_EQ(s.disp_left.at(180, 1), 10);

    Seeded r(200, 2, costing(16), 0);
    r.seeds(20);
    r.seed_right.at(5, 0) = 0;             // co-sited outlier
    set_costs(r.left, 0, 39, 3, 0);        // x 10: d 30 sums to 0
    set_costs(r.left, 0, 49, 3, 1);        // x 10: d 40 sums to 3
    set_costs(r.left, 0, 53, 3, 1);        // x 10: d 44 sums to 3
    set_costs(r.left, 0, 59, 3, 0);        // x 10: d 50 sums to 0
    r.search(128);
    EXPECT_EQ(r.disp_right.at(10, 0), 40);
    EXPECT_EQ(r.none_right.at(10, 0), 0);
}

void test_seeded_clamps() {
    // 2s - 7 = -3, window 0 to 15
    Seeded low(200, 2, 0, costing(16));
    low.seeds(2);
    low.seed_left.at(95, 0) = 63;          // co-sited outlier
    set_costs(low.right, 0, 189, 3, 1);    // x 190: d 0 sums to 3
    set_costs(low.right, 0, 173, 2, 0);
    set_costs(low.right, 0, 175, 2, 1);    // d 15 sums to 2, d 16 to 1
    low.search(128);
    EXPECT_EQ(low.disp_left.at(190, 0), 15);

    // 2s - 7 = 119, window 112 to 127
    Seeded high(200, 2, 0, costing(16));
    high.seeds(63);
    high.seed_left.at(95, 0) = 2;          // co-sited outlier
    set_costs(high.right, 0, 77, 3, 1);    // x 190: d 112 sums to 3
    high.right.at(80, 0) = 0;              // d 111 sums to 2
    set_costs(high.right, 0, 59, 4, 0);
    set_costs(high.right, 0, 63, 2, 1);    // d 127 sums to 2, d 128 to 1, d 129 and 130 to 0
    high.search(128);
    EXPECT_EQ(high.disp_left.at(190, 0), 127);

    // 2s - 7 = 247, window 240 to 255
    Seeded full(300, 2, 0, costing(16));
    full.seeds(127);
    set_costs(full.right, 0, 49, 3, 1);    // x 290: d 240 sums to 3
    set_costs(full.right, 0, 33, 3, 1);    // d 256 sums to 3
    set_costs(full.right, 0, 44, 3, 2);    // d 245 sums to 6
    full.search(256);
    EXPECT_EQ(full.disp_left.at(290, 0), 240);
    set_costs(full.right, 0, 49, 3, 3);    // d 240 sums to 9
    full.search(256);
    EXPECT_EQ(full.disp_left.at(290, 0), 245);

    // Range change: 2s - 7 = 271, window 264 to 279
    Seeded wide(300, 2, 0, costing(16));
    wide.seeds(139);
    set_costs(wide.right, 0, 10, 3, 1);    // x 290: d 279 sums to 3
    wide.right.at(9, 0) = 0;               // d 280 sums to 2
    set_costs(wide.right, 0, 26, 3, 0);    // d 263 sums to 0, d 264 to 16
    wide.search(280);
    EXPECT_EQ(wide.disp_left.at(290, 0), 279);

    // Right reference, window 112 to 127
    Seeded right(200, 2, costing(16), 0);
    right.seeds(63);
    set_costs(right.left, 0, 121, 3, 1);   // x 10: d 112 sums to 3
    right.left.at(120, 0) = 0;             // d 111 sums to 2
    set_costs(right.left, 0, 136, 2, 1);
    set_costs(right.left, 0, 138, 4, 0);   // d 127 sums to 2, d 128 to 1
    right.search(128);
    EXPECT_EQ(right.disp_right.at(10, 0), 127);
}

void test_seeded_no_candidate() {
    // Window 112 to 127
    Seeded s(200, 2, 0, costing(16));
    s.seeds(60);
    set_costs(s.right, 0, 80, 6, 0);       // reached by a wrapped read from x 5
    set_costs(s.right, 0, 6, 3, 5);        // x 120: d 113 sums to 15
    set_costs(s.right, 0, 0, 2, 0);        // x 120: d 120 sums to 63, d 119 to 16
    s.search(128);
    EXPECT_EQ(s.disp_left.at(5, 0), 112);
    EXPECT_EQ(s.none_left.at(5, 0), 1);
    EXPECT_EQ(s.disp_left.at(120, 0), 113);
    EXPECT_EQ(s.none_left.at(120, 0), 0);
    EXPECT_EQ(s.disp_left.at(111, 0), 112);
    EXPECT_EQ(s.none_left.at(111, 0), 1);
    EXPECT_EQ(s.disp_left.at(112, 0), 112);  // only d 112 inside, sum 63
    EXPECT_EQ(s.none_left.at(112, 0), 0);

    Seeded r(200, 2, costing(16), 0);
    r.seeds(60);
    set_costs(r.left, 0, 113, 5, 0);       // reached by a wrapped read from x 194
    set_costs(r.left, 0, 191, 3, 6);       // x 80: d 112 sums to 18
    set_costs(r.left, 0, 198, 2, 0);       // x 80: d 119 sums to 63, d 118 to 16
    r.search(128);
    EXPECT_EQ(r.disp_right.at(194, 0), 112);
    EXPECT_EQ(r.none_right.at(194, 0), 1);
    EXPECT_EQ(r.disp_right.at(80, 0), 118);
    EXPECT_EQ(r.none_right.at(80, 0), 0);
    EXPECT_EQ(r.none_right.at(87, 0), 0);   // only d 112 inside
    EXPECT_EQ(r.none_right.at(88, 0), 1);
}

// Seeds of 60 in the corner of the seed plane fill six of the nine replicated
// values, so the corner pixels get the window 112 to 127 and no candidate. A
// zero border would give the median 20.
void test_seeded_edge_seeds() {
    Seeded s(200, 4, 0, costing(16));
    s.seeds(20);
    s.seed_left.at(0, 0) = 60;
    s.seed_left.at(1, 0) = 60;
    s.seed_right.at(99, 1) = 60;
    s.seed_right.at(98, 1) = 60;
    s.search(128);
    EXPECT_EQ(s.disp_left.at(0, 0), 112);
    EXPECT_EQ(s.none_left.at(0, 0), 1);
    EXPECT_EQ(s.disp_left.at(1, 1), 112);
    EXPECT_EQ(s.disp_left.at(2, 0), 33);   // four of nine are 60
    EXPECT_EQ(s.none_left.at(2, 0), 1);
    EXPECT_EQ(s.disp_right.at(199, 3), 112);
    EXPECT_EQ(s.none_right.at(199, 3), 1);
    EXPECT_EQ(s.disp_right.at(197, 3), 33);
}

// Random words and seeds against the second reading, windows partly off the
// image included
void test_search_against_reference() {
    const int width = 48, height = 6;
    random_state = 4242;
    Words left(width, height), right(width, height);
    for (int y = 0; y < height; ++y)
        for (int x = 0; x < width; ++x) {
            left.at(x, y) = word(int(random_next() % 49), random_next() & kCensusAll);
            right.at(x, y) = word(int(random_next() % 49), random_next() & kCensusAll);
        }

    int differ = 0;
    for (int y = 0; y < height; ++y)
        for (int x = 0; x < width; ++x)
            for (int d = 0; d < 40; ++d) {
                differ += summed_cost(left, right, false, x, y, d) != reference::summed_cost(left, right, false, x, y, d);
                differ += summed_cost(right, left, true, x, y, d) != reference::summed_cost(right, left, true, x, y, d);
            }
    EXPECT_EQ(differ, 0);

    Disp disp_left(width, height), disp_right(width, height), expect_left, expect_right;
    coarse_search(left, right, 12, disp_left, disp_right);
    reference::coarse_search(left, right, 12, expect_left, expect_right);
    EXPECT_TRUE(same(disp_left, expect_left));
    EXPECT_TRUE(same(disp_right, expect_right));

    const int dmax = 64;
    Disp seed_left(width / 2, height / 2), seed_right(width / 2, height / 2);
    for (uint16_t &value : seed_left.data)
        value = uint16_t(random_next() % (dmax / 2));
    for (uint16_t &value : seed_right.data)
        value = uint16_t(random_next() % (dmax / 2));
    Flags none_left(width, height), none_right(width, height), expect_none_left, expect_none_right;
    seeded_search(left, right, seed_left, seed_right, dmax, disp_left, disp_right, none_left, none_right);
    reference::seeded_search(left, right, seed_left, dmax, false, expect_left, expect_none_left);
    reference::seeded_search(right, left, seed_right, dmax, true, expect_right, expect_none_right);
    EXPECT_TRUE(same(disp_left, expect_left));
    EXPECT_TRUE(same(disp_right, expect_right));
    EXPECT_TRUE(same_bytes(none_left, expect_none_left));
    EXPECT_TRUE(same_bytes(none_right, expect_none_right));
    int none = 0;
    for (uint8_t flag : expect_none_left.data)
        none += flag;
    EXPECT_TRUE(none > 0);
}

// ---------------------------------------------------------------------------
// Validation and output word
// ---------------------------------------------------------------------------

void test_median() {
    Disp interior(5, 5, 0);
    const int values[9] = {7, 3, 9, 1, 5, 8, 2, 6, 4};
    for (int i = 0; i < 9; ++i)
        interior.at(1 + i % 3, 1 + i / 3) = uint16_t(values[i]);
    EXPECT_EQ(median3x3(interior, 2, 2), 5);

    // Corner (0, 0) sees pixel (0, 0) four times and its two neighbours twice.
    Disp corner(4, 3, 90);
    corner.at(0, 0) = 10;
    corner.at(1, 0) = 20;
    corner.at(0, 1) = 30;
    corner.at(1, 1) = 40;
    EXPECT_EQ(median3x3(corner, 0, 0), 20);

    Disp edge(5, 3, 0);
    const int top[3] = {10, 50, 60};
    const int next[3] = {20, 30, 40};
    for (int i = 0; i < 3; ++i) {
        edge.at(1 + i, 0) = uint16_t(top[i]);
        edge.at(1 + i, 1) = uint16_t(next[i]);
    }
    EXPECT_EQ(median3x3(edge, 2, 0), 40);

    Disp bottom_right(4, 3, 0);
    bottom_right.at(3, 2) = 200;
    bottom_right.at(2, 2) = 100;
    bottom_right.at(3, 1) = 100;
    EXPECT_EQ(median3x3(bottom_right, 3, 2), 100);
}

struct Validation {
    Disp left, right;
    Flags none;
    Config cfg;

    Validation(int width, int d) : left(width, 8, uint16_t(d)), right(width, 8, uint16_t(d)), none(width, 8, 0) {}
    uint16_t at(int x, int y) { return validate(left, right, none, cfg).at(x, y); }
};

void test_validate_left_right() {
    Validation v(64, 20);
    EXPECT_EQ(v.at(40, 4), 0x8000 | 20);

    const int partner[4][2] = {{22, 0x3000 | 20}, {21, 0x8000 | 20}, {18, 0x3000 | 20}, {19, 0x8000 | 20}};
    for (const auto &p : partner) {
        v.right.at(20, 4) = uint16_t(p[0]);
        EXPECT_EQ(v.at(40, 4), p[1]);
    }

    v.cfg.lr_threshold = 2;
    v.right.at(20, 4) = 22;
    EXPECT_EQ(v.at(40, 4), 0x8000 | 20);
    v.right.at(20, 4) = 23;
    EXPECT_EQ(v.at(40, 4), 0x3000 | 20);
}

void test_validate_median() {
    Validation v(64, 20);
    v.left.at(40, 4) = 23;
    v.right.at(17, 4) = 23;
    EXPECT_EQ(v.at(40, 4), 0x4000 | 23);

    v.cfg.median_threshold = 3;
    EXPECT_EQ(v.at(40, 4), 0x8000 | 23);

    Validation w(64, 20);
    w.left.at(40, 4) = 22;
    w.right.at(18, 4) = 22;
    EXPECT_EQ(w.at(40, 4), 0x8000 | 22);

    // Neighbours that fail the left-right check still count in the median.
    Validation n(64, 20);
    for (int x = 39; x <= 41; ++x)
        n.left.at(x, 3) = 30;
    n.left.at(39, 4) = 30;
    n.left.at(41, 4) = 30;
    EXPECT_EQ(n.at(41, 4) >> 12, 3);
    EXPECT_EQ(n.at(40, 4), 0x4000 | 20);
}

void test_validate_priority() {
    Validation v(64, 20);
    v.none.at(40, 4) = 1;
    EXPECT_EQ(v.at(40, 4), 0x1000 | 20);

    v.none.at(5, 4) = 1;
    EXPECT_EQ(v.at(5, 4), 0x1000 | 20);
    EXPECT_EQ(v.at(6, 4), 0x2000 | 20);

    // Left-right before median
    Validation lr(64, 20);
    lr.left.at(40, 4) = 30;
    EXPECT_EQ(lr.at(40, 4), 0x3000 | 30);

    // Out of view before median
    Validation view(64, 20);
    view.left.at(10, 4) = 30;
    EXPECT_EQ(view.at(10, 4), 0x2000 | 30);

    // Out of view exactly at x - d = -1 and in view at x - d = 0
    EXPECT_EQ(view.at(19, 2), 0x2000 | 20);
    EXPECT_EQ(view.at(20, 2), 0x8000 | 20);
}

void test_output_word() {
    Validation v(300, 279);
    EXPECT_EQ(v.at(290, 4), 0x8117);
    EXPECT_EQ(v.at(100, 4), 0x2117);
    v.none.at(100, 4) = 1;
    EXPECT_EQ(v.at(100, 4), 0x1117);
    v.left.at(290, 4) = 276;
    EXPECT_EQ(v.at(290, 4), 0x3114);

    Validation z(64, 0);
    EXPECT_EQ(z.at(0, 0), 0x8000);
    EXPECT_EQ(z.at(63, 7), 0x8000);
}

// ---------------------------------------------------------------------------
// Whole core
// ---------------------------------------------------------------------------

struct Pair {
    Image left, right;
};

// Right view of a texture shifted by 12, with a nearer band shifted by 20
Pair stereo_pair(int width, int height) {
    Image scene = texture(width + 32, height, 3);
    Image band = texture(width + 32, height, 4);
    Pair pair{Image(width, height), Image(width, height)};
    for (int y = 0; y < height; ++y)
        for (int x = 0; x < width; ++x) {
            bool near_left = y >= height / 3 && y < 2 * height / 3 && x >= width / 2;
            pair.left.at(x, y) = near_left ? band.at(x, y) : scene.at(x, y);
            bool near_right = y >= height / 3 && y < 2 * height / 3 && x + 20 >= width / 2 && x + 20 < width + 32;
            pair.right.at(x, y) = near_right ? band.at(x + 20, y) : scene.at(x + 12, y);
        }
    return pair;
}

void test_run_steps() {
    Pair pair = stereo_pair(160, 96);
    Config cfg;
    cfg.coarse_disp = 8;
    Result result = run(pair.left, pair.right, cfg);

    for (int eye = 0; eye < 2; ++eye) {
        EXPECT_TRUE(same_bytes(result.pyramid[eye][0], eye ? pair.right : pair.left));
        for (int level = 1; level < 3; ++level)
            EXPECT_TRUE(same_bytes(result.pyramid[eye][level], downscale(result.pyramid[eye][level - 1])));
        for (int level = 0; level < 3; ++level)
            EXPECT_TRUE(same_words(result.transform[eye][level], transform(result.pyramid[eye][level])));
    }
    EXPECT_EQ(result.pyramid[0][2].width, 40);
    EXPECT_EQ(result.pyramid[0][2].height, 24);

    Disp coarse_left(40, 24), coarse_right(40, 24);
    coarse_search(result.transform[0][2], result.transform[1][2], 8, coarse_left, coarse_right);
    EXPECT_TRUE(same(result.disp[0][2], coarse_left));
    EXPECT_TRUE(same(result.disp[1][2], coarse_right));

    for (int level = 1; level >= 0; --level) {
        int width = 160 >> level, height = 96 >> level;
        Disp disp_left(width, height), disp_right(width, height);
        Flags none_left(width, height), none_right(width, height);
        seeded_search(result.transform[0][level], result.transform[1][level], result.disp[0][level + 1],
                      result.disp[1][level + 1], 8 << (2 - level), disp_left, disp_right, none_left, none_right);
        EXPECT_TRUE(same(result.disp[0][level], disp_left));
        EXPECT_TRUE(same(result.disp[1][level], disp_right));
        EXPECT_TRUE(same_bytes(result.none[0][level], none_left));
        EXPECT_TRUE(same_bytes(result.none[1][level], none_right));
    }

    EXPECT_TRUE(same(result.out, validate(result.disp[0][0], result.disp[1][0], result.none[0][0], cfg)));
    int out_of_view = 0;
    for (uint16_t w : result.out.data)
        out_of_view += (w >> 12 & 7) == 2;
    EXPECT_EQ(out_of_view, 0);
}

void test_run_against_reference() {
    Pair pair = stereo_pair(160, 96);
    const int counts[2] = {8, 16};
    for (int coarse_disp : counts) {
        Config cfg;
        cfg.coarse_disp = coarse_disp;
        Result result = run(pair.left, pair.right, cfg);
        Plane<uint16_t> expected = reference::run(pair.left, pair.right, coarse_disp, 1, 2);
        EXPECT_TRUE(same(result.out, expected));
        int valid = 0;
        for (uint16_t w : expected.data)
            valid += w >> 15;
        EXPECT_TRUE(valid > 160 * 96 / 2);
    }

    Pair shifted = stereo_pair(160, 96);
    Config cfg;
    cfg.coarse_disp = 16;
    cfg.lr_threshold = 0;
    cfg.median_threshold = 0;
    Result result = run(shifted.left, shifted.right, cfg);
    EXPECT_TRUE(same(result.out, reference::run(shifted.left, shifted.right, 16, 0, 0)));
}

// Right view of a texture shifted by 264, with a band shifted by 276. Both are
// beyond 255 and multiples of 4, so that the quarter images are plain shifts
// as in stereo_pair.
Pair high_pair(int width, int height) {
    Image scene = texture(width + 288, height, 5);
    Pair pair{Image(width, height), Image(width, height)};
    for (int y = 0; y < height; ++y)
        for (int x = 0; x < width; ++x) {
            bool band = y >= height / 3 && y < 2 * height / 3;
            pair.left.at(x, y) = scene.at(x, y);
            pair.right.at(x, y) = scene.at(x + (band ? 276 : 264), y);
        }
    return pair;
}

void test_run_high_range() {
    const int width = 384, height = 48;
    Pair pair = high_pair(width, height);
    Config cfg;
    cfg.coarse_disp = 70;
    Result result = run(pair.left, pair.right, cfg);
    EXPECT_TRUE(same(result.out, reference::run(pair.left, pair.right, 70, 1, 2)));

    // Valid words on the shift of their row, over at least half of the
    // pixels that see it
    int in_view[2] = {}, found[2] = {};
    for (int y = 0; y < height; ++y)
        for (int x = 0; x < width; ++x) {
            bool band = y >= height / 3 && y < 2 * height / 3;
            int shift = band ? 276 : 264;
            uint16_t w = result.out.at(x, y);
            in_view[band] += x >= shift;
            found[band] += (w >> 15) && std::abs(int(w & 0x1FF) - shift) <= 1;
        }
    EXPECT_TRUE(2 * found[0] > in_view[0]);
    EXPECT_TRUE(2 * found[1] > in_view[1]);
}

// ---------------------------------------------------------------------------
// Input checks and files
// ---------------------------------------------------------------------------

void test_input_checks() {
    Image left(1280, 800, 0), right(1280, 800, 0);
    Config cfg;
    EXPECT_TRUE(input_error(left, right, cfg).empty());

    Image narrow(1276, 800, 0);
    EXPECT_TRUE(!input_error(left, narrow, cfg).empty());

    const int counts[4][2] = {{7, 0}, {8, 1}, {128, 1}, {129, 0}};
    for (const auto &c : counts) {
        Config bad;
        bad.coarse_disp = c[0];
        EXPECT_EQ(input_error(left, right, bad).empty(), c[1]);
    }

    Config lr;
    lr.lr_threshold = 16;
    EXPECT_TRUE(!input_error(left, right, lr).empty());
    Config median;
    median.median_threshold = -1;
    EXPECT_TRUE(!input_error(left, right, median).empty());

    bool thrown = false;
    try {
        run(left, narrow, cfg);
    } catch (const std::invalid_argument &) {
        thrown = true;
    }
    EXPECT_TRUE(thrown);
}

void write_file(const std::string &path, const std::string &bytes) {
    std::ofstream out(path, std::ios::binary);
    out << bytes;
}

std::string read_file(const std::string &path) {
    std::ifstream in(path, std::ios::binary);
    return std::string(std::istreambuf_iterator<char>(in), std::istreambuf_iterator<char>());
}

void test_files() {
    const std::string base = scratch_dir + "/test_model_";

    Image img(3, 2);
    for (int i = 0; i < 6; ++i)
        img.data[size_t(i)] = uint8_t(40 * i + 1);
    EXPECT_TRUE(write_pgm(base + "eight.pgm", img));
    std::string eight = read_file(base + "eight.pgm");
    EXPECT_TRUE(eight.size() > 6 && eight.compare(0, 2, "P5") == 0);
    EXPECT_TRUE(eight.size() > 6 && eight.substr(eight.size() - 6) == "\x01\x29\x51\x79\xa1\xc9");
    Image back;
    EXPECT_TRUE(read_pgm(base + "eight.pgm", back));
    EXPECT_TRUE(same_bytes(back, img));

    write_file(base + "sixteen.pgm", std::string("P5\n2 1\n65535\n\x01\x02\x00\x10", 17));
    Plane<uint16_t> wide;
    EXPECT_TRUE(read_pgm16(base + "sixteen.pgm", wide));
    EXPECT_EQ(wide.width, 2);
    if (wide.data.size() == 2) {
        EXPECT_EQ(wide.data[0], 0x0102);
        EXPECT_EQ(wide.data[1], 0x0010);
    }
    EXPECT_TRUE(write_pgm16(base + "sixteen_out.pgm", wide));
    std::string sixteen = read_file(base + "sixteen_out.pgm");
    EXPECT_TRUE(sixteen.size() > 4 && sixteen.substr(sixteen.size() - 4) == std::string("\x01\x02\x00\x10", 4));

    Words words(2, 1);
    words.at(0, 0) = 0x3A123456;
    words.at(1, 0) = 0x00000001;
    EXPECT_TRUE(write_words(base + "words.bin", words));
    EXPECT_TRUE(read_file(base + "words.bin") == std::string("\x56\x34\x12\x3a\x01\x00\x00\x00", 8));

    Image bad;
    std::string error;
    EXPECT_TRUE(!read_pgm(base + "missing.pgm", bad));
    write_file(base + "magic.pgm", "P2\n3 2\n255\n1 2 3 4 5 6\n");
    EXPECT_TRUE(!read_pgm(base + "magic.pgm", bad, error));
    EXPECT_TRUE(!error.empty());
    write_file(base + "short.pgm", std::string("P5\n3 2\n255\n\x01\x02\x03", 14));
    EXPECT_TRUE(!read_pgm(base + "short.pgm", bad));
    write_file(base + "header.pgm", "P5\n3\n");
    EXPECT_TRUE(!read_pgm(base + "header.pgm", bad));
}

// ---------------------------------------------------------------------------
// Runner
// ---------------------------------------------------------------------------

struct Test {
    const char *name;
    void (*function)();
};

const Test kTests[] = {
    {"pyramid_rounding", test_pyramid_rounding},
    {"edge_replication", test_edge_replication},
    {"rank_strictly_less", test_rank_strictly_less},
    {"census_equal_sets_bit", test_census_equal_sets_bit},
    {"census_bit_order", test_census_bit_order},
    {"transform_plane", test_transform_plane},
    {"cost", test_cost},
    {"summed_cost", test_summed_cost},
    {"coarse_tie_lower", test_coarse_tie_lower},
    {"coarse_range", test_coarse_range},
    {"coarse_diagonal", test_coarse_diagonal},
    {"coarse_right_edge", test_coarse_right_edge},
    {"coarse_off_image", test_coarse_off_image},
    {"coarse_shift", test_coarse_shift},
    {"seed_at", test_seed_at},
    {"window_low", test_window_low},
    {"seeded_window", test_seeded_window},
    {"seeded_clamps", test_seeded_clamps},
    {"seeded_no_candidate", test_seeded_no_candidate},
    {"seeded_edge_seeds", test_seeded_edge_seeds},
    {"search_against_reference", test_search_against_reference},
    {"median", test_median},
    {"validate_left_right", test_validate_left_right},
    {"validate_median", test_validate_median},
    {"validate_priority", test_validate_priority},
    {"output_word", test_output_word},
    {"run_steps", test_run_steps},
    {"run_against_reference", test_run_against_reference},
    {"run_high_range", test_run_high_range},
    {"input_checks", test_input_checks},
    {"files", test_files},
};

}  // namespace

int main(int argc, char **argv) {
    std::vector<std::string> selected;
    for (int i = 1; i < argc; ++i) {
        std::string arg = argv[i];
        if (arg == "--scratch" && i + 1 < argc)
            scratch_dir = argv[++i];
        else
            selected.push_back(arg);
    }

    int failed_tests = 0, run_tests = 0;
    for (const Test &test : kTests) {
        if (!selected.empty() && std::find(selected.begin(), selected.end(), test.name) == selected.end())
            continue;
        int failures_before = failure_count;
        int checks_before = check_count;
        try {
            test.function();
        } catch (const std::exception &e) {
            ++failure_count;
            std::cout << "  exception: " << e.what() << "\n";
        }
        bool passed = failure_count == failures_before && check_count > checks_before;
        std::cout << (passed ? "PASS  " : "FAIL  ") << test.name << " (" << check_count - checks_before
                  << " checks)\n";
        ++run_tests;
        failed_tests += passed ? 0 : 1;
    }

    if (run_tests == 0 || (!selected.empty() && run_tests != int(selected.size()))) {
        std::cout << "unknown test name\n";
        return 2;
    }
    std::cout << run_tests - failed_tests << " passed, " << failed_tests << " failed, " << check_count
              << " checks\n";
    return failed_tests ? 1 : 0;
}
