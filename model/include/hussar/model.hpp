// ===========================================================================
// model.hpp : bit-exact model of the disparity core
// ===========================================================================
#pragma once

#include <cstdint>
#include <string>
#include <vector>

namespace hussar {

// Planes
template <class T>
struct Plane {
    int width = 0;
    int height = 0;
    std::vector<T> data;

    Plane() = default;
    Plane(int w, int h, T fill = T()) : width(w), height(h), data(size_t(w) * h, fill) {}
    T &at(int x, int y) { return data[size_t(y) * width + x]; }
    const T &at(int x, int y) const { return data[size_t(y) * width + x]; }
};

using Image = Plane<uint8_t>;    // pixels
using Words = Plane<uint32_t>;   // transform words, rank in 29:24, census in 23:0
using Disp  = Plane<uint16_t>;   // disparities
using Flags = Plane<uint8_t>;    // 1 where a pixel has no candidate in the image

constexpr int kTermOff = 63;     // term whose candidate column is outside the image
constexpr int kCostOff = 255;    // candidate whose own column is outside the image
constexpr int kWindow = 16;

enum Reason : uint16_t {
    kValid = 0,
    kNoCandidate = 1,
    kOutOfView = 2,
    kLeftRight = 3,
    kMedian = 4,
};

struct Config {
    int coarse_disp = 70;        // N
    int lr_threshold = 1;
    int median_threshold = 2;
};

// Algorithm steps (specification section 4)
Image downscale(const Image &in);
uint32_t transform_at(const Image &img, int x, int y);
Words transform(const Image &img);
int cost(uint32_t a, uint32_t b);
int summed_cost(const Words &own, const Words &other, bool right_reference, int x, int y, int d);
// Seed of pixel (x, y) of the finer level: median of the 3x3 around (x >> 1, y >> 1)
uint16_t seed_at(const Disp &coarser, int x, int y);
// Candidates 0 to ndisp inclusive
void coarse_search(const Words &left, const Words &right, int ndisp, Disp &disp_left, Disp &disp_right);
int window_low(int seed, int dmax);
void seeded_search(const Words &left, const Words &right, const Disp &seed_left, const Disp &seed_right,
                   int dmax, Disp &disp_left, Disp &disp_right, Flags &none_left, Flags &none_right);
uint16_t median3x3(const Disp &disp, int x, int y);
Plane<uint16_t> validate(const Disp &disp_left, const Disp &disp_right, const Flags &none_left,
                         const Config &cfg);

// Whole core; index [eye or reference: 0 left, 1 right][level: 0 full, 1 half, 2 quarter]
struct Result {
    Image pyramid[2][3];
    Words transform[2][3];
    Disp disp[2][3];
    Flags none[2][3];
    Plane<uint16_t> out;
};

Result run(const Image &left, const Image &right, const Config &cfg);

// Input checks; an empty string accepts the input, and run() throws
// std::invalid_argument with the same text otherwise
constexpr int kMinCoarseDisp = 8;      // half level needs Dmax >= 16
constexpr int kMaxCoarseDisp = 128;    // 4N-1 fits the 9-bit field
constexpr int kMaxThreshold = 15;      // 4-bit configuration inputs
std::string input_error(const Image &left, const Image &right, const Config &cfg);

// Files: binary PGM, 8 bit or 16 bit (big-endian as the format requires);
// words as raw little-endian 32-bit, row-major
bool read_pgm(const std::string &path, Image &img);
bool write_pgm(const std::string &path, const Image &img);
bool read_pgm16(const std::string &path, Plane<uint16_t> &img);
bool write_pgm16(const std::string &path, const Plane<uint16_t> &img);
bool write_words(const std::string &path, const Words &words);

// Same readers with the cause of a failure in error
bool read_pgm(const std::string &path, Image &img, std::string &error);
bool read_pgm16(const std::string &path, Plane<uint16_t> &img, std::string &error);

}  // namespace hussar
