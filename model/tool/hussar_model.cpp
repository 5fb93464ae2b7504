// ===========================================================================
// hussar_model.cpp : command-line front end of the core model
// ===========================================================================
#include "hussar/model.hpp"

#include <cerrno>
#include <climits>
#include <cstdlib>
#include <filesystem>
#include <iostream>
#include <stdexcept>
#include <string>
#include <system_error>

namespace {

const char *const kUsage =
    "usage: hussar_model --left L.pgm --right R.pgm --out DIR [--coarse-disp N]\n"
    "                    [--lr-threshold T] [--median-threshold M] [--dump]\n";

constexpr int kUsageError = 2;
constexpr int kRunError = 1;

struct Options {
    std::string left;
    std::string right;
    std::string out;
    hussar::Config cfg;
    bool dump = false;
};

class UsageError : public std::runtime_error {
    using std::runtime_error::runtime_error;
};

int parse_int(const std::string &option, const std::string &text)
{
    errno = 0;
    char *end = nullptr;
    long value = std::strtol(text.c_str(), &end, 10);
    if (text.empty() || *end != '\0' || errno == ERANGE || value < INT_MIN || value > INT_MAX)
        throw UsageError(option + " needs an integer, got '" + text + "'");
    return int(value);
}

Options parse(int argc, char **argv)
{
    Options options;
    for (int i = 1; i < argc; ++i) {
        std::string option = argv[i];
        if (option == "--dump") {
            options.dump = true;
            continue;
        }
        if (option == "--help" || option == "-h") {
            std::cout << kUsage;
            std::exit(0);
        }
        if (i + 1 >= argc)
            throw UsageError(option.rfind("--", 0) == 0 ? option + " needs a value" : "unexpected argument " + option);

        std::string value = argv[++i];
        if (option == "--left")
            options.left = value;
        else if (option == "--right")
            options.right = value;
        else if (option == "--out")
            options.out = value;
        else if (option == "--coarse-disp")
            options.cfg.coarse_disp = parse_int(option, value);
        else if (option == "--lr-threshold")
            options.cfg.lr_threshold = parse_int(option, value);
        else if (option == "--median-threshold")
            options.cfg.median_threshold = parse_int(option, value);
        else
            throw UsageError("unknown option " + option);
    }

    if (options.left.empty() || options.right.empty() || options.out.empty())
        throw UsageError("--left, --right and --out are required");
    return options;
}

// ---------------------------------------------------------------------------
// Output files
// ---------------------------------------------------------------------------

void check_write(bool written, const std::string &path)
{
    if (!written)
        throw std::runtime_error(path + ": cannot write");
}

void write_dump(const std::string &dir, const hussar::Result &result)
{
    const char *const eyes[2] = {"left", "right"};
    for (int eye = 0; eye < 2; ++eye)
        for (int level = 0; level < 3; ++level) {
            std::string suffix = std::string(eyes[eye]) + "_" + std::to_string(level);
            std::string path = dir + "/pyramid_" + suffix + ".pgm";
            check_write(hussar::write_pgm(path, result.pyramid[eye][level]), path);
            path = dir + "/transform_" + suffix + ".bin";
            check_write(hussar::write_words(path, result.transform[eye][level]), path);
            path = dir + "/disp_" + suffix + ".pgm";
            check_write(hussar::write_pgm16(path, result.disp[eye][level]), path);

            // The quarter level always has a candidate, so it has no flag file
            if (level < 2) {
                path = dir + "/none_" + suffix + ".pgm";
                check_write(hussar::write_pgm(path, result.none[eye][level]), path);
            }
        }
}

}  // namespace

int main(int argc, char **argv)
{
    Options options;
    try {
        options = parse(argc, argv);
    } catch (const UsageError &error) {
        std::cerr << "hussar_model: " << error.what() << "\n" << kUsage;
        return kUsageError;
    }

    try {
        hussar::Image left;
        hussar::Image right;
        std::string error;
        if (!hussar::read_pgm(options.left, left, error) || !hussar::read_pgm(options.right, right, error))
            throw std::runtime_error(error);

        error = hussar::input_error(left, right, options.cfg);
        if (!error.empty())
            throw std::runtime_error(error);

        std::error_code code;
        std::filesystem::create_directories(options.out, code);
        if (code)
            throw std::runtime_error(options.out + ": cannot create directory (" + code.message() + ")");

        hussar::Result result = hussar::run(left, right, options.cfg);

        std::string path = options.out + "/out.pgm";
        check_write(hussar::write_pgm16(path, result.out), path);
        if (options.dump)
            write_dump(options.out, result);
    } catch (const std::exception &error) {
        std::cerr << "hussar_model: " << error.what() << "\n";
        return kRunError;
    }
    return 0;
}
