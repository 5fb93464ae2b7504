// ===========================================================================
// make_vectors.cpp : pixel and output words for the four-state run
// ===========================================================================

#include <cstdio>
#include <string>

#include "harness.hpp"

int main(int argc, char **argv)
{
    if (argc != 3) {
        std::fprintf(stderr, "usage: make_vectors SCENARIO FOLDER\n");
        return 2;
    }
    tb::Options options;
    options.scenario = argv[1];
    std::string folder = argv[2];

    std::vector<tb::Frame> frames;
    try {
        frames = tb::build_scenario(options);
    } catch (const std::exception &error) {
        std::fprintf(stderr, "make_vectors: %s\n", error.what());
        return 2;
    }

    // First frame only, one hexadecimal word a line
    const tb::Frame &frame = frames.front();
    FILE *pixels = std::fopen((folder + "/pixels.hex").c_str(), "w");
    FILE *words = std::fopen((folder + "/words.hex").c_str(), "w");
    if (!pixels || !words) {
        std::fprintf(stderr, "make_vectors: cannot write to %s\n", folder.c_str());
        return 2;
    }
    for (int y = 0; y < tb::kHeight; ++y)
        for (int x = 0; x < tb::kWidth; ++x) {
            std::fprintf(pixels, "%02x%02x\n", frame.left.at(x, y), frame.right.at(x, y));
            std::fprintf(words, "%04x\n", frame.expect.out.at(x, y));
        }
    bool written = std::fclose(pixels) == 0;
    written = std::fclose(words) == 0 && written;
    if (!written) {
        std::fprintf(stderr, "make_vectors: write error in %s\n", folder.c_str());
        return 2;
    }
    std::printf("%s: %dx%d, COARSE_DISP %d, frame '%s', count 0x%08x\n", folder.c_str(), tb::kWidth, tb::kHeight,
                tb::kCoarseDisp, frame.name.c_str(), frame.count);
    return 0;
}
