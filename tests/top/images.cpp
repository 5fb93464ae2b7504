// ===========================================================================
// images.cpp : image pair of every trigger count
// ===========================================================================

#include <algorithm>
#include <random>

#include "harness.hpp"

namespace top {

namespace {

uint32_t mix(uint32_t a, uint32_t b)
{
    uint64_t value = (uint64_t(a) << 32) ^ b ^ 0x9E3779B97F4A7C15ull;
    value ^= value >> 33;
    value *= 0xFF51AFD7ED558CCDull;
    value ^= value >> 33;
    value *= 0xC4CEB9FE1A85EC53ull;
    value ^= value >> 33;
    return uint32_t(value);
}

// Value noise in two octaves, clamped to 8 bits
hussar::Image texture(int width, int height, std::mt19937 &rng)
{
    hussar::Image image(width, height);
    std::uniform_int_distribution<int> level(0, 255);
    std::uniform_int_distribution<int> fine(-24, 24);
    const int step = 4;
    int grid_width = width / step + 2;
    int grid_height = height / step + 2;
    std::vector<int> grid(size_t(grid_width) * grid_height);
    for (auto &value : grid)
        value = level(rng);
    for (int y = 0; y < height; y++)
        for (int x = 0; x < width; x++) {
            int gx = x / step, gy = y / step, fx = x % step, fy = y % step;
            int a = grid[size_t(gy) * grid_width + gx], b = grid[size_t(gy) * grid_width + gx + 1];
            int c = grid[size_t(gy + 1) * grid_width + gx], d = grid[size_t(gy + 1) * grid_width + gx + 1];
            int top_row = a * (step - fx) + b * fx;
            int bottom_row = c * (step - fx) + d * fx;
            int value = (top_row * (step - fy) + bottom_row * fy) / (step * step) + fine(rng);
            image.at(x, y) = uint8_t(std::clamp(value, 0, 255));
        }
    return image;
}

}  // namespace

// ---------------------------------------------------------------------------
// Configuration
// ---------------------------------------------------------------------------

void PairSource::configure(int width, int height, int coarse_disp, uint32_t seed)
{
    width_ = width;
    height_ = height;
    coarse_disp_ = coarse_disp;
    seed_ = seed;
    cache_.clear();
    order_.clear();
}

void PairSource::use_pattern(const std::string &kind)
{
    kind_ = kind;
    cache_.clear();
    order_.clear();
}

bool PairSource::add_scene(const std::string &folder, std::string &message)
{
    Pair pair;
    if (!hussar::read_pgm(folder + "/left.pgm", pair.left, message) ||
        !hussar::read_pgm(folder + "/right.pgm", pair.right, message))
        return false;
    if (pair.left.width != width_ || pair.left.height != height_ || pair.right.width != width_ ||
        pair.right.height != height_) {
        message = folder + ": scene is " + std::to_string(pair.left.width) + "x" +
                  std::to_string(pair.left.height) + ", the testbench runs " + std::to_string(width_) + "x" +
                  std::to_string(height_);
        return false;
    }
    scenes_.push_back(std::move(pair));
    kind_ = "scenes";
    return true;
}

std::string PairSource::describe() const
{
    if (kind_ == "scenes")
        return std::to_string(scenes_.size()) + " rendered scenes";
    return kind_ + " pattern, seed " + std::to_string(seed_);
}

// ---------------------------------------------------------------------------
// Pairs
// ---------------------------------------------------------------------------

const Pair &PairSource::pair(uint64_t key)
{
    auto found = cache_.find(key);
    if (found != cache_.end())
        return found->second;
    if (order_.size() >= 24) {
        cache_.erase(order_.front());
        order_.pop_front();
    }
    order_.push_back(key);
    return cache_[key] = kind_ == "scenes" ? from_scene(key) : generate(key);
}

// Two consecutive counts share a scene, so that the forwarded pairs (every
// second count) step through the whole list. Rolling the rows makes every
// pair differ while both eyes keep the scene's disparities.
Pair PairSource::from_scene(uint64_t key) const
{
    uint32_t count = uint32_t(key) + 7 * uint32_t(key >> 32);
    uint32_t step = count >> 1;
    const Pair &scene = scenes_[step % scenes_.size()];
    int roll = int(((step / scenes_.size()) * 5 + (count & 1) * 2) % uint32_t(height_));
    Pair pair{hussar::Image(width_, height_), hussar::Image(width_, height_)};
    for (int y = 0; y < height_; y++)
        for (int x = 0; x < width_; x++) {
            pair.left.at(x, y) = scene.left.at(x, (y + roll) % height_);
            pair.right.at(x, y) = scene.right.at(x, (y + roll) % height_);
        }
    return pair;
}

// The right image is a texture and the left one is that texture moved by a
// disparity field of bands. The edges pattern puts the largest disparities
// against both image edges.
Pair PairSource::generate(uint64_t key) const
{
    uint32_t count = uint32_t(key);
    std::mt19937 rng(mix(seed_ ^ uint32_t(key >> 32) * 0x9E3779B9u, count));
    int top_disp = 4 * coarse_disp_ - 1;
    hussar::Image base = texture(width_, height_, rng);
    hussar::Image hidden = texture(width_, height_, rng);

    // Disparity field
    std::vector<int> disparity(size_t(width_) * height_);
    std::uniform_int_distribution<int> any_disp(0, top_disp);
    if (kind_ == "edges") {
        for (int y = 0; y < height_; y++)
            for (int x = 0; x < width_; x++) {
                int value = x < width_ / 3 ? top_disp : x >= width_ - width_ / 3 ? top_disp - 2 : 2;
                if (y >= height_ / 2 && x < width_ / 3)
                    value = top_disp - 1;
                disparity[size_t(y) * width_ + x] = value;
            }
    } else {
        int bands = 2 + int(rng() % 3);
        std::vector<int> edge(size_t(bands) + 1, 0);
        std::vector<int> value(size_t(bands) + 1, 0);
        std::vector<int> slope(size_t(bands) + 1, 0);
        for (int band = 0; band < bands; band++) {
            edge[size_t(band)] = width_ * band / bands;
            value[size_t(band)] = any_disp(rng);
            slope[size_t(band)] = int(rng() % 3) - 1;
        }
        edge[size_t(bands)] = width_;
        int split = height_ / 4 + int(rng() % uint32_t(height_ / 2));
        for (int y = 0; y < height_; y++)
            for (int band = 0; band < bands; band++)
                for (int x = edge[size_t(band)]; x < edge[size_t(band) + 1]; x++) {
                    int d = value[size_t(band)] + slope[size_t(band)] * (y - split) / 8;
                    if (y >= split && band == bands - 1)
                        d = top_disp - value[size_t(band)];
                    disparity[size_t(y) * width_ + x] = std::clamp(d, 0, top_disp);
                }
    }

    // Eyes, with flat and saturated rows in some pairs
    Pair pair{hussar::Image(width_, height_), hussar::Image(width_, height_)};
    std::uniform_int_distribution<int> noise(-2, 2);
    for (int y = 0; y < height_; y++)
        for (int x = 0; x < width_; x++) {
            int d = disparity[size_t(y) * width_ + x];
            int shifted = x - d;
            int left = shifted >= 0 ? base.at(shifted, y) : hidden.at(x, y);
            pair.left.at(x, y) = uint8_t(std::clamp(left + noise(rng), 0, 255));
            pair.right.at(x, y) = base.at(x, y);
        }
    if (count % 3 == 0) {
        int row = int(rng() % uint32_t(height_));
        for (int x = 0; x < width_; x++) {
            pair.left.at(x, row) = 255;
            pair.right.at(x, row) = 255;
            pair.left.at(x, (row + 7) % height_) = 0;
            pair.right.at(x, (row + 7) % height_) = 0;
        }
    }
    return pair;
}

// ---------------------------------------------------------------------------
// Ledger
// ---------------------------------------------------------------------------

bool Ledger::whole(uint64_t key) const
{
    for (int side = 0; side < 2; side++) {
        auto found = eye[side].find(key);
        if (found == eye[side].end() || found->second.outcome != kGood)
            return false;
    }
    return true;
}

int Ledger::pairs_whole() const
{
    int pairs = 0;
    for (const auto &entry : eye[0])
        pairs += whole(entry.first) ? 1 : 0;
    return pairs;
}

bool Ledger::find(uint32_t count, uint64_t before_ps, uint64_t &key) const
{
    bool found = false;
    for (int side = 0; side < 2; side++)
        for (const auto &entry : eye[side])
            if (uint32_t(entry.first) == count && entry.second.start_ps <= before_ps &&
                (!found || entry.first > key)) {
                key = entry.first;
                found = true;
            }
    return found;
}

const char *Ledger::outcome_name(uint64_t key, int side) const
{
    static const char *const names[] = {"started only", "good", "malformed", "interrupted", "skipped",
                                        "unplugged"};
    auto found = eye[side].find(key);
    if (found == eye[side].end())
        return "not sent";
    int outcome = found->second.outcome;
    return outcome >= 0 && outcome <= kUnplugged ? names[outcome] : "unknown";
}

}  // namespace top
