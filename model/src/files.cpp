// ===========================================================================
// files.cpp : PGM and transform word file access
// ===========================================================================
#include "hussar/model.hpp"

#include <cctype>
#include <fstream>
#include <iterator>
#include <utility>

namespace hussar {

namespace {

constexpr long kMaxDimension = 65535;

struct Header {
    int width = 0;
    int height = 0;
    int maxval = 0;
};

bool fail(std::string &error, const std::string &path, const std::string &cause)
{
    error = path + ": " + cause;
    return false;
}

bool read_file(const std::string &path, std::string &bytes, std::string &error)
{
    std::ifstream file(path, std::ios::binary);
    if (!file)
        return fail(error, path, "cannot open");
    bytes.assign(std::istreambuf_iterator<char>(file), std::istreambuf_iterator<char>());
    if (file.bad())
        return fail(error, path, "read error");
    return true;
}

// Skips whitespace and comments, then reads one decimal field
bool header_field(const std::string &bytes, size_t &pos, long limit, long &value)
{
    while (pos < bytes.size()) {
        unsigned char c = bytes[pos];
        if (c == '#') {
            while (pos < bytes.size() && bytes[pos] != '\n' && bytes[pos] != '\r')
                ++pos;
        } else if (std::isspace(c)) {
            ++pos;
        } else {
            break;
        }
    }

    value = 0;
    size_t start = pos;
    while (pos < bytes.size() && std::isdigit(static_cast<unsigned char>(bytes[pos]))) {
        value = value * 10 + (bytes[pos] - '0');
        if (value > limit)
            return false;
        ++pos;
    }
    return pos > start;
}

// Reads the P5 header and leaves pos on the first sample
bool parse_header(const std::string &path, const std::string &bytes, size_t &pos, Header &header,
                  std::string &error)
{
    if (bytes.size() < 2 || bytes[0] != 'P')
        return fail(error, path, "not a PGM file");
    if (bytes[1] != '5')
        return fail(error, path, "not a binary PGM (P5) file");

    pos = 2;
    long width = 0;
    long height = 0;
    long maxval = 0;
    if (!header_field(bytes, pos, kMaxDimension, width) || width < 1)
        return fail(error, path, "PGM width not in 1 to 65535");
    if (!header_field(bytes, pos, kMaxDimension, height) || height < 1)
        return fail(error, path, "PGM height not in 1 to 65535");
    if (!header_field(bytes, pos, 65535, maxval) || maxval < 1)
        return fail(error, path, "PGM maxval not in 1 to 65535");

    // Exactly one whitespace byte ends the header
    if (pos >= bytes.size() || !std::isspace(static_cast<unsigned char>(bytes[pos])))
        return fail(error, path, "PGM header not followed by whitespace");
    ++pos;

    header.width = int(width);
    header.height = int(height);
    header.maxval = int(maxval);
    size_t sample_bytes = header.maxval > 255 ? 2 : 1;
    size_t expected = size_t(width) * size_t(height) * sample_bytes;
    if (bytes.size() - pos < expected)
        return fail(error, path, "PGM data shorter than " + std::to_string(width) + "x" +
                                     std::to_string(height) + " samples");
    if (bytes.size() - pos > expected)
        return fail(error, path, "PGM data longer than its header states");
    return true;
}

bool write_file(const std::string &path, const std::string &bytes)
{
    std::ofstream file(path, std::ios::binary | std::ios::trunc);
    file.write(bytes.data(), std::streamsize(bytes.size()));
    file.close();
    return bool(file);
}

std::string pgm_header(int width, int height, int maxval)
{
    return "P5\n" + std::to_string(width) + " " + std::to_string(height) + "\n" + std::to_string(maxval) + "\n";
}

}  // namespace

// ---------------------------------------------------------------------------
// Readers
// ---------------------------------------------------------------------------

bool read_pgm(const std::string &path, Image &img, std::string &error)
{
    std::string bytes;
    size_t pos = 0;
    Header header;
    if (!read_file(path, bytes, error) || !parse_header(path, bytes, pos, header, error))
        return false;
    if (header.maxval > 255)
        return fail(error, path, "16-bit PGM where an 8-bit image is expected");

    Image out(header.width, header.height);
    for (size_t i = 0; i < out.data.size(); ++i) {
        uint8_t sample = static_cast<uint8_t>(bytes[pos + i]);
        if (sample > header.maxval)
            return fail(error, path, "PGM sample above maxval");
        out.data[i] = sample;
    }
    img = std::move(out);
    return true;
}

bool read_pgm16(const std::string &path, Plane<uint16_t> &img, std::string &error)
{
    std::string bytes;
    size_t pos = 0;
    Header header;
    if (!read_file(path, bytes, error) || !parse_header(path, bytes, pos, header, error))
        return false;

    // 8-bit files are widened
    Plane<uint16_t> out(header.width, header.height);
    bool wide = header.maxval > 255;
    for (size_t i = 0; i < out.data.size(); ++i) {
        int sample = static_cast<uint8_t>(bytes[pos + i]);
        if (wide)
            sample = static_cast<uint8_t>(bytes[pos + 2 * i]) << 8 | static_cast<uint8_t>(bytes[pos + 2 * i + 1]);
        if (sample > header.maxval)
            return fail(error, path, "PGM sample above maxval");
        out.data[i] = uint16_t(sample);
    }
    img = std::move(out);
    return true;
}

bool read_pgm(const std::string &path, Image &img)
{
    std::string error;
    return read_pgm(path, img, error);
}

bool read_pgm16(const std::string &path, Plane<uint16_t> &img)
{
    std::string error;
    return read_pgm16(path, img, error);
}

// ---------------------------------------------------------------------------
// Writers
// ---------------------------------------------------------------------------

bool write_pgm(const std::string &path, const Image &img)
{
    std::string bytes = pgm_header(img.width, img.height, 255);
    bytes.append(img.data.begin(), img.data.end());
    return write_file(path, bytes);
}

bool write_pgm16(const std::string &path, const Plane<uint16_t> &img)
{
    std::string bytes = pgm_header(img.width, img.height, 65535);
    bytes.reserve(bytes.size() + 2 * img.data.size());
    for (uint16_t sample : img.data) {
        bytes.push_back(char(sample >> 8));
        bytes.push_back(char(sample & 0xff));
    }
    return write_file(path, bytes);
}

bool write_words(const std::string &path, const Words &words)
{
    std::string bytes;
    bytes.reserve(4 * words.data.size());
    for (uint32_t word : words.data)
        for (int shift = 0; shift < 32; shift += 8)
            bytes.push_back(char(word >> shift & 0xff));
    return write_file(path, bytes);
}

}  // namespace hussar
