// ===========================================================================
// compare_reference.cpp : model output against the second reading
// ===========================================================================
#include <cstdlib>
#include <iostream>
#include <string>

#include "hussar/model.hpp"
#include "reference.hpp"

int main(int argc, char **argv) {
    if (argc != 5) {
        std::cerr << "usage: compare_reference LEFT.pgm RIGHT.pgm OUT.pgm COARSE_DISP\n";
        return 2;
    }

    hussar::Image left, right;
    hussar::Plane<uint16_t> out;
    std::string error;
    if (!hussar::read_pgm(argv[1], left, error) || !hussar::read_pgm(argv[2], right, error) ||
        !hussar::read_pgm16(argv[3], out, error)) {
        std::cerr << "compare_reference: " << error << "\n";
        return 1;
    }
    int coarse_disp = std::atoi(argv[4]);
    if (coarse_disp < hussar::kMinCoarseDisp || coarse_disp > hussar::kMaxCoarseDisp || left.width != out.width ||
        left.height != out.height) {
        std::cerr << "compare_reference: coarse count or output size does not fit the images\n";
        return 1;
    }

    hussar::Plane<uint16_t> expected = reference::run(left, right, coarse_disp, 1, 2);
    long differing = 0;
    for (int y = 0; y < out.height; ++y)
        for (int x = 0; x < out.width; ++x) {
            if (out.at(x, y) == expected.at(x, y))
                continue;
            if (differing++ == 0)
                std::cerr << "first difference at (" << x << ", " << y << "): model " << out.at(x, y)
                          << ", reference " << expected.at(x, y) << "\n";
        }
    std::cout << argv[3] << ": " << differing << " of " << out.data.size() << " words differ\n";
    return differing ? 1 : 0;
}
