#include "otn_model.h"

#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <functional>
#include <map>
#include <random>
#include <string>
#include <vector>

using namespace otn;

namespace {

struct Checker {
    int failures = 0;
    bool verbose = true;

    void expect(bool condition, const std::string& what)
    {
        if (condition)
            return;
        if (verbose && failures < 5)
            std::printf("    fail: %s\n", what.c_str());
        ++failures;
    }
};

int popcount(unsigned value)
{
    int count = 0;
    for (; value; value &= value - 1)
        ++count;
    return count;
}

u8 slow_multiply(u8 a, u8 b, unsigned polynomial)
{
    unsigned product = 0;
    unsigned x = a;
    for (int i = 0; i < 8; ++i) {
        if (b & (1 << i))
            product ^= x;
        x <<= 1;
        if (x & 0x100)
            x ^= polynomial;
    }
    return static_cast<u8>(product);
}

Codeword random_codeword(std::mt19937& rng)
{
    std::array<u8, rs_k> info{};
    for (auto& symbol : info)
        symbol = static_cast<u8>(rng());
    return rs_encode(info.data());
}

std::vector<int> random_positions(std::mt19937& rng, int count)
{
    std::vector<int> all(rs_n);
    for (int i = 0; i < rs_n; ++i)
        all[i] = i;
    for (int i = 0; i < count; ++i) {
        int j = i + static_cast<int>(rng() % (rs_n - i));
        std::swap(all[i], all[j]);
    }
    all.resize(count);
    std::sort(all.begin(), all.end());
    return all;
}

u8 random_nonzero(std::mt19937& rng) { return static_cast<u8>(1 + rng() % 255); }

bool is_codeword(const Codeword& word)
{
    Syndromes s = rs_syndromes(word);
    return std::all_of(s.begin(), s.end(), [](u8 v) { return v == 0; });
}

// solve a x = b over gf(256), a is square and regular
bool solve(std::vector<std::vector<u8>> a, std::vector<u8> b, std::vector<u8>& x)
{
    int n = static_cast<int>(b.size());
    for (int col = 0; col < n; ++col) {
        int pivot = col;
        while (pivot < n && a[pivot][col] == 0)
            ++pivot;
        if (pivot == n)
            return false;
        std::swap(a[pivot], a[col]);
        std::swap(b[pivot], b[col]);
        u8 scale = gf_inv(a[col][col]);
        for (int j = 0; j < n; ++j)
            a[col][j] = gf_mul(a[col][j], scale);
        b[col] = gf_mul(b[col], scale);
        for (int row = 0; row < n; ++row) {
            if (row == col || a[row][col] == 0)
                continue;
            u8 factor = a[row][col];
            for (int j = 0; j < n; ++j)
                a[row][j] ^= gf_mul(factor, a[col][j]);
            b[row] ^= gf_mul(factor, b[col]);
        }
    }
    x = b;
    return true;
}

std::vector<Word> frames_to_words(const std::vector<Frame>& frames)
{
    std::vector<Word> words;
    for (const Frame& frame : frames)
        for (int w = 0; w < frame_words; ++w)
            words.push_back(frame_word(frame, w));
    return words;
}

std::vector<Frame> scrambled_frames(int count)
{
    TxGenerator generator;
    std::vector<Frame> frames;
    for (int i = 0; i < count; ++i)
        frames.push_back(generator.next().scrambled);
    return frames;
}

Word fill_word()
{
    Word fill{};
    for (int j = 0; j < word_bytes; ++j)
        fill[j] = static_cast<u8>(0x5a ^ (j * 37));
    return fill;
}

void test_gf_arithmetic(Checker& check, bool bad)
{
    unsigned reference = bad ? 0x11b : gf_polynomial;
    int wrong = 0;
    for (int a = 0; a < 256; ++a)
        for (int b = 0; b < 256; ++b)
            if (gf_mul(static_cast<u8>(a), static_cast<u8>(b)) != slow_multiply(static_cast<u8>(a), static_cast<u8>(b), reference))
                ++wrong;
    check.expect(wrong == 0, "gf_mul differs from shift-and-add on " + std::to_string(wrong) + " pairs");

    for (int a = 1; a < 256; ++a) {
        check.expect(gf_mul(static_cast<u8>(a), gf_inv(static_cast<u8>(a))) == 1, "inverse of " + std::to_string(a));
        check.expect(gf_exp(gf_log(static_cast<u8>(a))) == a, "exp(log) of " + std::to_string(a));
    }
    check.expect(gf_exp(255) == 1 && gf_exp(1) == 2 && gf_exp(8) == 0x1d, "alpha powers");

    const auto& g = rs_generator();
    for (int i = 0; i < rs_parity; ++i) {
        u8 sum = 0;
        for (int j = rs_parity; j >= 0; --j)
            sum = gf_mul(sum, gf_exp(i)) ^ g[j];
        check.expect(sum == 0, "alpha^" + std::to_string(i) + " is a root of g");
    }
    check.expect(g[rs_parity] == 1, "g is monic");
}

void test_encoder(Checker& check, bool bad)
{
    std::mt19937 rng(11);
    for (int trial = 0; trial < 2000; ++trial) {
        std::array<u8, rs_k> info{};
        for (auto& symbol : info)
            symbol = static_cast<u8>(rng());
        Codeword word = rs_encode(info.data());
        if (bad && trial == 1000)
            word[250] ^= 1;
        check.expect(is_codeword(word), "encoder output has zero syndromes, trial " + std::to_string(trial));
        check.expect(std::equal(info.begin(), info.end(), word.begin()), "encoder is systematic");
    }

    std::array<u8, rs_k> single{};
    single[rs_k - 1] = 1;
    Codeword word = rs_encode(single.data());
    const auto& g = rs_generator();
    for (int j = 0; j < rs_parity; ++j)
        check.expect(word[rs_k + j] == g[rs_parity - 1 - j], "x^16 mod g gives the low coefficients of g");
}

void test_correctable(Checker& check, bool bad)
{
    std::mt19937 rng(21);
    const int trials = 5000;
    for (int count = 0; count <= rs_t; ++count) {
        std::array<int, rs_n> coverage{};
        int wrong = 0;
        for (int trial = 0; trial < trials; ++trial) {
            Codeword sent = random_codeword(rng);
            Codeword received = sent;
            int applied = bad ? count + 1 : count;
            std::vector<int> positions = random_positions(rng, applied);
            int ones = 0;
            int zeros = 0;
            for (int p : positions) {
                u8 value = random_nonzero(rng);
                received[p] ^= value;
                ones += popcount(received[p] & value);
                zeros += popcount(static_cast<u8>(~received[p]) & value);
                ++coverage[p];
            }

            DecodeResult result = rs_decode(received);
            bool good = !result.uncorrectable && result.corrected == count && result.word == sent &&
                        result.ones == ones && result.zeros == zeros && result.length == count &&
                        result.locator_degree == count && result.root_positions == positions;
            if (!good && wrong < 3)
                check.expect(false, std::to_string(count) + " errors, trial " + std::to_string(trial));
            wrong += !good;
        }
        check.expect(wrong == 0, std::to_string(count) + " errors: " + std::to_string(wrong) + " of " +
                                     std::to_string(trials) + " words wrong");
        if (count > 0) {
            int missed = static_cast<int>(std::count(coverage.begin(), coverage.end(), 0));
            check.expect(missed == 0, std::to_string(count) + " errors: " + std::to_string(missed) + " positions never hit");
        }
    }
}

void test_beyond_capacity(Checker& check, bool bad)
{
    std::mt19937 rng(31);
    const int trials = 3000;
    for (int count = rs_t + 1; count <= 2 * rs_t; ++count) {
        int flagged = 0;
        int miscorrected = 0;
        for (int trial = 0; trial < trials; ++trial) {
            Codeword sent = random_codeword(rng);
            Codeword received = sent;
            int applied = bad ? rs_t : count;
            for (int p : random_positions(rng, applied))
                received[p] ^= random_nonzero(rng);

            DecodeResult result = rs_decode(received);
            if (result.uncorrectable) {
                ++flagged;
                check.expect(result.word == received && result.corrected == 0 && result.ones == 0 && result.zeros == 0,
                             "uncorrectable word passes unchanged with zero counts");
                continue;
            }

            int distance = 0;
            for (int k = 0; k < rs_n; ++k)
                distance += result.word[k] != received[k];
            bool landed_elsewhere = is_codeword(result.word) && result.word != sent && result.corrected <= rs_t &&
                                    distance == result.corrected;
            check.expect(landed_elsewhere, std::to_string(count) + " errors reported corrected, trial " +
                                               std::to_string(trial) + ", not a miscorrection onto another codeword");
            miscorrected += landed_elsewhere;
        }
        if (check.verbose)
            std::printf("    %2d errors: %d words, %d uncorrectable, %d miscorrected\n", count, trials, flagged,
                        miscorrected);
    }
}

void test_dr3_word(Checker& check, bool bad)
{
    Syndromes target = {199, 92, 136, 174, 251, 69, 159, 249, 35, 161, 181, 80, 62, 199, 57, 86};
    if (bad)
        target[15] ^= 1;

    // error values on the parity symbols 239 to 254, which sit at x^15 to x^0
    std::vector<std::vector<u8>> matrix(rs_parity, std::vector<u8>(rs_parity));
    for (int i = 0; i < rs_parity; ++i)
        for (int power = 0; power < rs_parity; ++power)
            matrix[i][power] = gf_exp(i * power);
    std::vector<u8> values;
    check.expect(solve(matrix, std::vector<u8>(target.begin(), target.end()), values), "vandermonde system solved");
    if (values.size() != rs_parity)
        return;

    std::array<u8, rs_k> info{};
    Codeword received = rs_encode(info.data());
    for (int power = 0; power < rs_parity; ++power)
        received[rs_n - 1 - power] ^= values[power];

    DecodeResult result = rs_decode(received);
    if (check.verbose)
        std::printf("    L %d, degree %d, roots %d, uncorrectable %d\n", result.length, result.locator_degree, result.roots,
                    result.uncorrectable);
    check.expect(result.syndromes == target, "received word has the review syndromes");
    check.expect(result.length == 8, "L is 8, got " + std::to_string(result.length));
    check.expect(result.locator_degree == 7, "locator degree is 7, got " + std::to_string(result.locator_degree));
    check.expect(result.roots == 7, "7 roots, got " + std::to_string(result.roots));
    check.expect(result.uncorrectable, "flagged uncorrectable");
    check.expect(result.word == received && result.corrected == 0, "passed unchanged");
}

void test_scrambler(Checker& check, bool bad)
{
    Scrambler scrambler;
    if (bad)
        scrambler.state = 0xfffe;
    int leading = 0;
    for (int i = 0; i < 16; ++i)
        leading += scrambler.next_bit();
    check.expect(leading == 16, "first 16 sequence bits after reset are ones");
    check.expect(scrambler.next_bit() == 0, "bit 16 is 1 ^ 1 ^ 1 ^ 1");

    Scrambler period;
    if (bad)
        period.state = 0xfffe;
    std::uint16_t start = period.state;
    int steps = 0;
    do {
        period.next_bit();
        ++steps;
    } while (period.state != start && steps < 70000);
    check.expect(steps == 65535, "period is 65535, got " + std::to_string(steps));
    check.expect(start == scrambler_seed, "sequence starts from ffff");

    Scrambler sequence;
    std::vector<int> bits;
    for (int i = 0; i < 65535 + 16; ++i)
        bits.push_back(sequence.next_bit());
    int violations = 0;
    for (size_t n = 16; n < bits.size(); ++n)
        violations += bits[n] != (bits[n - 1] ^ bits[n - 3] ^ bits[n - 12] ^ bits[n - 16]);
    check.expect(violations == 0, "sequence follows 1 + x + x^3 + x^12 + x^16, " + std::to_string(violations) + " violations");

    Frame frame = TxGenerator().next().injected;
    Frame scrambled = frame;
    scramble_frame(scrambled);
    check.expect(std::equal(frame.begin(), frame.begin() + 6, scrambled.begin()), "fas bytes not scrambled");
    check.expect(scrambled[byte_index(1, mfas_column)] == static_cast<u8>(frame[byte_index(1, mfas_column)] ^ 0xff),
                 "mfas byte xored with ff");
    Frame twice = scrambled;
    scramble_frame(twice);
    check.expect(twice == frame, "descrambling restores the frame");
}

struct TapGenerator {
    std::uint32_t state = prbs31_seed;
    int second_tap;

    int next_bit()
    {
        int bit = ((state >> 30) ^ (state >> (second_tap - 1))) & 1;
        state = ((state << 1) | bit) & 0x7fffffffu;
        return bit;
    }
};

std::uint64_t reduce_mod(std::uint64_t value, std::uint64_t polynomial)
{
    for (int bit = 62; bit >= 31; --bit)
        if (value & (1ull << bit))
            value ^= polynomial << (bit - 31);
    return value;
}

std::uint64_t multiply_mod(std::uint64_t a, std::uint64_t b, std::uint64_t polynomial)
{
    std::uint64_t product = 0;
    for (int bit = 0; bit < 31; ++bit)
        if (b & (1ull << bit))
            product ^= a << bit;
    return reduce_mod(product, polynomial);
}

void test_prbs31(Checker& check, bool bad)
{
    // x has order 2^31 - 1 modulo x^31 + x^28 + 1, and 2^31 - 1 is prime
    std::uint64_t polynomial = (1ull << 31) | (1ull << 28) | 1;
    std::uint64_t power = 1;
    std::uint64_t base = 2;
    for (std::uint64_t e = (1ull << 31) - 1; e; e >>= 1) {
        if (e & 1)
            power = multiply_mod(power, base, polynomial);
        base = multiply_mod(base, base, polynomial);
    }
    check.expect(power == 1, "x^(2^31 - 1) is 1 modulo the polynomial");

    std::vector<int> bits;
    Prbs31 generator;
    TapGenerator broken{prbs31_seed, 27};
    for (int i = 0; i < 1000000; ++i)
        bits.push_back(bad ? broken.next_bit() : generator.next_bit());
    int violations = 0;
    for (size_t n = 31; n < bits.size(); ++n)
        violations += bits[n] != (bits[n - 31] ^ bits[n - 28]);
    check.expect(violations == 0, "sequence follows b(n) = b(n-31) ^ b(n-28), " + std::to_string(violations) + " violations");

    // payload of consecutive frames is one unbroken sequence
    TxGenerator tx;
    std::vector<int> payload;
    for (int f = 0; f < 2; ++f) {
        TxFrame frame = tx.next();
        for (int row = 1; row <= frame_rows; ++row)
            for (int column = payload_first_column; column <= payload_last_column; ++column)
                for (int b = 7; b >= 0; --b)
                    payload.push_back((frame.plain[byte_index(row, column)] >> b) & 1);
    }
    Prbs31 reference;
    int differ = 0;
    for (size_t i = 0; i < payload.size(); ++i)
        differ += payload[i] != (bad ? broken.next_bit() : reference.next_bit());
    check.expect(differ == 0, "frame payload carries the sequence across rows and frames");
}

void test_bip_placement(Checker& check, bool bad)
{
    const u8 sm_mask = 0x81;
    const u8 pm_mask = 0x0f;
    TxGenerator tx;
    std::vector<TxFrame> sent;
    for (int i = 0; i < 6; ++i) {
        if (i == 4) {
            tx.config.sm_bip_mask = sm_mask;
            tx.config.pm_bip_mask = pm_mask;
        }
        sent.push_back(tx.next());
    }

    int lag = bad ? 1 : 2;
    for (int i = 0; i + lag < 4; ++i) {
        u8 parity = bip8(sent[i].plain);
        check.expect(sent[i + lag].plain[byte_index(sm_bip_row, sm_bip_column)] == parity,
                     "sm bip of frame " + std::to_string(i) + " in frame " + std::to_string(i + lag));
        check.expect(sent[i + lag].plain[byte_index(pm_bip_row, pm_bip_column)] == parity,
                     "pm bip of frame " + std::to_string(i) + " in frame " + std::to_string(i + lag));
    }
    check.expect(sent[0].sm_bip == 0 && sent[1].sm_bip == 0, "first two frames carry zero bip");
    check.expect(sent[4].sm_bip == (bip8(sent[2].plain) ^ sm_mask), "sm mask applied");
    check.expect(sent[4].pm_bip == (bip8(sent[2].plain) ^ pm_mask), "pm mask applied");

    Frame frame = sent[3].plain;
    u8 before = bip8(frame);
    frame[byte_index(2, bip_first_column)] ^= 0x10;
    check.expect(bip8(frame) == (before ^ 0x10), "column 15 is covered");
    frame[byte_index(2, bip_first_column - 1)] ^= 0x10;
    frame[byte_index(4, parity_first_column)] ^= 0x10;
    check.expect(bip8(frame) == (before ^ 0x10), "columns 14 and 3825 are not covered");

    BipMonitor monitor;
    std::vector<BipCheck> checks;
    for (const TxFrame& f : sent)
        checks.push_back(monitor.push(rx_decode(f.scrambled).corrected));
    check.expect(!checks[0].valid && !checks[1].valid, "no bip result before frame 2");
    for (int i = 2; i < 4; ++i)
        check.expect(checks[i].valid && checks[i].sm_errors == 0 && checks[i].pm_errors == 0,
                     "receive bip clean in frame " + std::to_string(i));
    check.expect(checks[4].sm_errors == popcount(sm_mask) && checks[4].pm_errors == popcount(pm_mask),
                 "receive bip counts the mask bits");
}

void test_aligner_offsets(Checker& check, bool bad)
{
    std::vector<Frame> frames = scrambled_frames(3);
    std::vector<Word> words = frames_to_words(frames);
    int wrong_offsets = 0;
    for (int offset = 0; offset < 128; ++offset) {
        std::vector<Word> stream = shift_stream(words, offset, fill_word());
        FrameAligner aligner;
        std::int64_t declared = -1;
        int declared_offset = -1;
        bool aligned_ok = true;
        for (size_t i = 0; i < stream.size(); ++i) {
            AlignStep step = aligner.push(stream[i]);
            if (!step.valid)
                continue;
            if (step.in_frame && declared < 0) {
                declared = static_cast<std::int64_t>(step.word);
                declared_offset = step.offset;
            }
            if (declared >= 0 && step.word < 2 * frame_words)
                aligned_ok = aligned_ok && step.aligned == frame_word(frames[1], static_cast<int>(step.word - frame_words));
        }
        int expected_offset = bad ? offset + 1 : offset;
        bool good = declared == frame_words && declared_offset == expected_offset && aligned_ok;
        if (!good && wrong_offsets < 3)
            check.expect(false, "offset " + std::to_string(offset) + ": in frame at word " + std::to_string(declared) +
                                    " offset " + std::to_string(declared_offset));
        wrong_offsets += !good;
    }
    check.expect(wrong_offsets == 0, std::to_string(wrong_offsets) + " of 128 offsets wrong");
}

void test_aligner_in_out(Checker& check, bool bad)
{
    const int frames = 40;
    std::vector<Frame> sent = scrambled_frames(frames);
    for (int limit : {1, 2, 5, 15}) {
        // frames 2 .. limit have a bad fas (limit - 1 misses), frames from 20 have limit misses
        std::vector<Frame> stream = sent;
        int first_gap = 2;
        int short_run = bad ? limit : limit - 1;
        for (int f = first_gap; f < first_gap + short_run; ++f)
            stream[f][2] ^= 0x01;
        int second_gap = 20;
        for (int f = second_gap; f < second_gap + limit; ++f)
            stream[f][4] ^= 0x80;

        FrameAligner aligner(limit);
        std::vector<std::int64_t> lost;
        std::vector<std::int64_t> gained;
        bool was_in = false;
        std::vector<Word> words = shift_stream(frames_to_words(stream), 37, fill_word());
        for (const Word& w : words) {
            AlignStep step = aligner.push(w);
            if (!step.valid)
                continue;
            if (step.lost_frame)
                lost.push_back(static_cast<std::int64_t>(step.word));
            if (step.in_frame && !was_in)
                gained.push_back(static_cast<std::int64_t>(step.word));
            was_in = step.in_frame;
        }

        // after the second gap the first good fas is a candidate and the next one declares
        std::string name = "threshold " + std::to_string(limit);
        std::vector<std::int64_t> expected_lost = {static_cast<std::int64_t>(second_gap + limit - 1) * frame_words};
        std::vector<std::int64_t> expected_gained = {frame_words,
                                                     static_cast<std::int64_t>(second_gap + limit + 1) * frame_words};
        check.expect(lost == expected_lost, name + ": out of frame exactly on the n-th missed fas");
        check.expect(gained == expected_gained, name + ": in frame on the second of two good fas");
    }

    FrameAligner aligner;
    aligner.set_threshold(0);
    check.expect(aligner.threshold() == 5, "threshold 0 is ignored");
    aligner.set_threshold(15);
    check.expect(aligner.threshold() == 15, "threshold 15 loads");
}

void test_aligner_false_candidate(Checker& check, bool bad)
{
    // frame 0 has a broken fas and a fas copy in its payload, and the copy holds the
    // search past the real fas of frame 1
    std::vector<Frame> frames = scrambled_frames(5);
    frames[0][1] ^= 0x10;
    std::vector<Word> words = frames_to_words(frames);
    const int copy_word = 300;
    const int copy_offset = 5;
    for (int i = 0; i < 48; ++i) {
        int bit = copy_offset + i;
        Word& word = words[copy_word + bit / 128];
        int value = (fas_pattern[i >> 3] >> (7 - (i & 7))) & 1;
        u8 mask = static_cast<u8>(0x80 >> (bit % 128 & 7));
        word[bit % 128 >> 3] = static_cast<u8>(value ? word[bit % 128 >> 3] | mask : word[bit % 128 >> 3] & ~mask);
    }

    FrameAligner aligner;
    std::vector<std::pair<std::uint64_t, AlignState>> changes;
    AlignState last = AlignState::hunt;
    std::int64_t declared = -1;
    for (const Word& word : shift_stream(words, 0, fill_word())) {
        AlignStep step = aligner.push(word);
        if (!step.valid)
            continue;
        if (step.state != last)
            changes.push_back({step.word, step.state});
        last = step.state;
        if (step.in_frame && declared < 0)
            declared = static_cast<std::int64_t>(step.word);
    }

    std::int64_t expected = (bad ? 2 : 3) * static_cast<std::int64_t>(frame_words);
    std::vector<std::pair<std::uint64_t, AlignState>> expected_changes = {
        {copy_word, AlignState::candidate},
        {frame_words + copy_word, AlignState::hunt},
        {2 * frame_words, AlignState::candidate},
        {3 * frame_words, AlignState::in_frame},
    };
    check.expect(declared == expected, "in frame at word " + std::to_string(declared));
    check.expect(changes == expected_changes, "candidate, failed check, new candidate, in frame");
}

void test_random_generator(Checker& check, bool bad)
{
    check.expect(xorshift32(1) == 270369u, "xorshift32 step from 1");
    check.expect(random_lane_seed(0, 0) == random_lane_step, "lane 0 seed");
    check.expect(random_lane_seed(random_lane_step, 0) == 1u, "zero lane seed becomes 1");

    const std::uint32_t threshold = 1u << 20;
    SymbolErrorGenerator generator;
    generator.load(12345, threshold);
    std::uint64_t hits = 0;
    std::uint64_t fas_hits = 0;
    std::uint64_t symbols = 0;
    for (int w = 0; w < 200000; ++w) {
        bool fas_word = w % frame_words == 0;
        Word errors = generator.next_word(fas_word);
        for (int j = 0; j < word_bytes; ++j) {
            if (fas_word && j < 6) {
                fas_hits += errors[j] != 0;
                continue;
            }
            ++symbols;
            hits += errors[j] != 0;
        }
    }
    double expected = static_cast<double>(bad ? 2 * threshold : threshold) * 255.0 / 4294967296.0;
    double measured = static_cast<double>(hits) / static_cast<double>(symbols);
    double sigma = std::sqrt(expected / static_cast<double>(symbols));
    check.expect(std::abs(measured - expected) < 5 * sigma,
                 "hit rate " + std::to_string(measured) + " against " + std::to_string(expected));
    check.expect(fas_hits == 0, "fas bytes never hit");
}

void test_injection(Checker& check, bool bad)
{
    TxGenerator tx;
    Frame& mask = tx.injector.mask_a;
    mask[0] = 0xff;
    mask[byte_index(1, 7)] = 0x01;
    mask[byte_index(2, 1) + 16 * 3 + 5] = 0x10;
    mask[byte_index(2, 1) + 16 * 4 + 5] = 0x30;
    tx.injector.mask_b[byte_index(4, 4080)] = 0x80;

    InjectConfig config;
    config.mode = InjectMode::every_nth;
    config.period = 3;
    config.random_enable = true;
    config.random_threshold = 1u << 22;
    config.random_seed = 99;
    tx.injector.arm(config);

    int fas_touched_by_random = 0;
    std::vector<bool> masked;
    int count_errors = 0;
    for (int f = 0; f < 9; ++f) {
        TxFrame frame = tx.next();
        masked.push_back(frame.injection.mask_applied);
        std::array<int, frame_codewords> expected{};
        for (int i = 0; i < frame_bytes; ++i)
            if (frame.injected[i] != frame.encoded[i])
                ++expected[codeword_index(i / row_bytes + 1, i % word_bytes)];
        if (bad && f == 4)
            ++expected[7];
        count_errors += expected != frame.injection.symbols;

        Frame random_only = frame.injection.pattern;
        if (frame.injection.mask_applied)
            for (int i = 0; i < frame_bytes; ++i)
                random_only[i] ^= mask[i];
        for (int j = 0; j < 6; ++j)
            fas_touched_by_random += random_only[j] != 0;
    }
    check.expect(count_errors == 0, "per-codeword counts equal the changed symbols in " + std::to_string(count_errors) + " frames");
    check.expect(fas_touched_by_random == 0, "random errors stay off the fas");
    check.expect(masked == std::vector<bool>({true, false, false, true, false, false, true, false, false}),
                 "every third frame masked");

    std::vector<std::pair<InjectConfig, std::vector<bool>>> cases;
    InjectConfig once;
    once.mode = InjectMode::once;
    cases.push_back({once, {true, false, false, false, false}});
    InjectConfig run;
    run.mode = InjectMode::for_m;
    run.frames = 3;
    run.use_mask_b = true;
    cases.push_back({run, {true, true, true, false, false}});
    InjectConfig off;
    cases.push_back({off, {false, false, false, false, false}});
    for (const auto& [setting, pattern] : cases) {
        tx.injector.arm(setting);
        std::vector<bool> seen;
        for (int f = 0; f < 5; ++f) {
            TxFrame frame = tx.next();
            seen.push_back(frame.injection.mask_applied);
            if (frame.injection.mask_applied)
                check.expect(frame.injection.mask_b == setting.use_mask_b &&
                                 frame.injection.symbols[codeword_index(4, 15)] == (setting.use_mask_b ? 1 : 0),
                             "mask b hits the last parity byte");
        }
        check.expect(seen == pattern, "sequencer mode pattern");
    }

    // mask on a symbol already hit by the random generator counts once
    Injector injector;
    InjectConfig heavy;
    heavy.mode = InjectMode::once;
    heavy.random_enable = true;
    heavy.random_threshold = random_threshold_limit - 1;
    heavy.random_seed = 5;
    for (auto& b : injector.mask_a)
        b = 0x40;
    injector.arm(heavy);
    Frame frame{};
    InjectResult result = injector.apply(frame);
    int total = 0;
    int changed = 0;
    for (int c : result.symbols)
        total += c;
    for (u8 b : frame)
        changed += b != 0;
    check.expect(total == changed, "overlapping mask and random symbols counted once");
}

void test_loop(Checker& check, bool bad)
{
    TxGenerator tx;
    tx.config.use_template = true;
    for (int m = 0; m < 256; ++m)
        for (int b = 0; b < overhead_bytes; ++b)
            tx.overhead_template[m][b] = static_cast<u8>(m * 7 + b);

    InjectConfig config;
    config.random_enable = true;
    config.random_threshold = 262000;
    config.random_seed = 7;
    tx.injector.arm(config);

    AnalyzerCounters counters;
    BipMonitor monitor;
    int codeword_mismatch = 0;
    std::uint64_t correctable = 0;
    std::uint64_t beyond = 0;
    std::uint64_t injected = 0;
    for (int f = 0; f < 6; ++f) {
        TxFrame sent = tx.next();

        // a line error that the injector did not count
        if (bad && f == 2)
            sent.scrambled[byte_index(2, 500)] ^= 0x08;

        RxFrame received = rx_decode(sent.scrambled);
        counters.count(received, monitor.push(received.corrected));
        counters.account(received, sent.injection.symbols);
        for (int row = 1; row <= frame_rows; ++row)
            for (int lane = 0; lane < word_bytes; ++lane) {
                int count = sent.injection.symbols[codeword_index(row, lane)];
                injected += count;
                if (count > rs_t) {
                    ++beyond;
                    continue;
                }
                ++correctable;
                codeword_mismatch += get_codeword(received.corrected, row, lane) != get_codeword(sent.encoded, row, lane);
            }
        check.expect(received.corrected[byte_index(1, 16)] == static_cast<u8>(sent.mfas * 7 + 15),
                     "template byte 15 of frame " + std::to_string(f));
    }
    if (check.verbose)
        std::printf("    %llu symbols injected, %llu codewords within t, %llu beyond\n",
                    static_cast<unsigned long long>(injected), static_cast<unsigned long long>(correctable),
                    static_cast<unsigned long long>(beyond));
    check.expect(correctable > 0 && injected > 2 * correctable, "random injection near 4 symbols a codeword");
    check.expect(counters.matched == correctable, "every codeword within t matched");
    check.expect(counters.expected_uncorrectable == beyond && counters.mismatched == 0,
                 "codewords beyond t flagged, no mismatch");
    check.expect(codeword_mismatch == 0, "decoded codewords within t equal the encoded ones");
    check.expect(counters.total.uncorrectable == beyond, "uncorrectable counter");
    check.expect(counters.injected_symbols == counters.matched_symbols + counters.expected_uncorrectable_symbols +
                                                  counters.mismatched_symbols + counters.not_accounted_symbols,
                 "accounting symbols balance");
    check.expect(counters.matched_symbols == counters.total.corrected_symbols, "matched symbols were corrected");
    check.expect(counters.total.ones + counters.total.zeros >= counters.total.corrected_symbols, "bit counts cover symbols");
}

void test_accounting_full_count(Checker& check, bool bad)
{
    TxGenerator tx;
    for (int word = 10; word < 50; ++word)
        tx.injector.mask_a[byte_index(1, 1) + 16 * word + 4] = 0x01;
    for (int word = 0; word < 255; ++word)
        tx.injector.mask_a[byte_index(3, 1) + 16 * word + 12] = 0x80;

    InjectConfig config;
    config.mode = InjectMode::once;
    tx.injector.arm(config);
    TxFrame sent = tx.next();
    std::array<int, frame_codewords> symbols = sent.injection.symbols;
    check.expect(symbols[codeword_index(1, 4)] == 40 && symbols[codeword_index(3, 12)] == 255,
                 "injector counts 40 and 255 symbols");

    // the old count stopped at 31
    if (bad)
        symbols[codeword_index(1, 4)] = 31;

    AnalyzerCounters counters;
    counters.account(rx_decode(sent.scrambled), symbols);
    check.expect(counters.injected_symbols == 295, "injected symbols " + std::to_string(counters.injected_symbols) + ", 295 hit");
    check.expect(counters.matched == 62 && counters.matched_symbols == 0, "other codewords matched with nothing injected");
    check.expect(counters.expected_uncorrectable_symbols + counters.mismatched_symbols == 295,
                 "both codewords beyond t carry their full counts");
}

void test_receiver_stream(Checker& check, bool bad)
{
    TxGenerator tx;
    InjectConfig config;
    config.random_enable = true;
    config.random_threshold = 100000;
    config.random_seed = 17;
    tx.injector.arm(config);

    std::vector<Frame> sent;
    std::vector<Frame> encoded;
    std::vector<std::array<int, frame_codewords>> injected;
    for (int f = 0; f < 7; ++f) {
        TxFrame frame = tx.next();
        if (bad && f == 3)
            frame.scrambled[byte_index(1, 3)] ^= 0x40;
        sent.push_back(frame.scrambled);
        encoded.push_back(frame.encoded);
        injected.push_back(frame.injection.symbols);
    }

    Receiver receiver;
    std::vector<std::uint64_t> decoded_frames;
    int wrong = 0;
    AnalyzerCounters counters;
    for (const Word& word : shift_stream(frames_to_words(sent), 93, fill_word())) {
        if (!receiver.push(word))
            continue;
        int f = receiver.frame.mfas;
        decoded_frames.push_back(static_cast<std::uint64_t>(f));
        counters.account(receiver.frame, injected[f]);
        wrong += receiver.frame.corrected != encoded[f];
        if (receiver.bip.valid)
            check.expect(receiver.bip.sm_errors == 0 && receiver.bip.pm_errors == 0, "bip clean");
    }

    // frame 0 is only the candidate
    check.expect(decoded_frames == std::vector<std::uint64_t>({1, 2, 3, 4, 5, 6}), "frames 1 to 6 decoded in order");
    check.expect(wrong == 0, "decoded frames equal the encoded frames");
    check.expect(counters.matched == 6 * frame_codewords,
                 "every codeword matched, " + std::to_string(counters.matched) + " matched, " +
                     std::to_string(counters.mismatched) + " mismatched");
    check.expect(receiver.lost_frames == 0, "no frame lost");
}

using Trace = std::array<u8, tti_bytes>;

Trace trace_text(const char* sapi, const char* dapi, const char* operator_field)
{
    Trace trace{};
    for (int i = 0; sapi[i] && i < 15; ++i)
        trace[1 + i] = static_cast<u8>(sapi[i]);
    for (int i = 0; dapi[i] && i < 15; ++i)
        trace[17 + i] = static_cast<u8>(dapi[i]);
    for (int i = 0; operator_field[i] && i < 32; ++i)
        trace[32 + i] = static_cast<u8>(operator_field[i]);
    return trace;
}

// frames at the decoder output carrying only their mfas and tti bytes
struct TraceFeed {
    TrailTraceMonitor monitor;
    int mfas = 0;

    void frame(const Trace& sm, const Trace& pm, bool in_frame = true)
    {
        Frame frame{};
        u8 value = static_cast<u8>(mfas);
        frame[byte_index(1, mfas_column)] = value;
        frame[byte_index(sm_tti_row, sm_tti_column)] = sm[value & 63];
        frame[byte_index(pm_tti_row, pm_tti_column)] = pm[value & 63];
        monitor.push(frame, in_frame, value);
        mfas = (mfas + 1) & 255;
    }

    void until_slot(int slot, const Trace& sm, const Trace& pm)
    {
        while ((mfas & 63) != slot)
            frame(sm, pm);
    }

    void multiframes(int count, const Trace& sm, const Trace& pm)
    {
        for (int i = 0; i < count * tti_bytes; ++i)
            frame(sm, pm);
    }
};

void test_tti_acceptance(Checker& check, bool bad)
{
    // both traces sent from the template, every fourth frame carrying the same byte
    Trace sm = trace_text("SM SOURCE", "SM SINK", "section trace of the test set");
    Trace pm = trace_text("PM SOURCE", "PM SINK", "path trace of the test set");
    TxGenerator tx;
    tx.config.use_template = true;
    for (int m = 0; m < 256; ++m) {
        tx.overhead_template[m][(sm_tti_row - 1) * overhead_columns + sm_tti_column - 1] = sm[m & 63];
        tx.overhead_template[m][(pm_tti_row - 1) * overhead_columns + pm_tti_column - 1] = pm[m & 63];
    }

    // the receiver joins at mfas 40, so the first multiframe starts with frame 64
    TrailTraceMonitor monitor;
    std::vector<int> matched_at_end;
    int accepted_after = -1;
    int first_change = -1;
    for (int f = 0; f < 5 * tti_bytes; ++f) {
        TxFrame sent = tx.next();
        if (f < 40)
            continue;
        RxFrame received = rx_decode(sent.scrambled);
        monitor.push(received.corrected, true, received.mfas);
        if ((received.mfas & 63) == 63) {
            matched_at_end.push_back(monitor.trace[0].matched);
            if (monitor.trace[0].accepted_once && accepted_after < 0)
                accepted_after = static_cast<int>(matched_at_end.size());
        }
        if (monitor.change_flags() && first_change < 0)
            first_change = f;
    }

    int expected_multiframes = bad ? 2 : tti_accept_count;
    check.expect(matched_at_end == std::vector<int>({0, 1, 2, 3, 3}),
                 "matched count 0, 1, 2, 3, 3 at the multiframe ends");
    check.expect(accepted_after == expected_multiframes + 1,
                 "accepted at the end of multiframe " + std::to_string(accepted_after) + " after the join");
    check.expect(first_change == 64 + expected_multiframes * tti_bytes - 1,
                 "change flag set on frame " + std::to_string(first_change));
    check.expect(monitor.trace[0].accepted == sm && monitor.trace[1].accepted == pm, "accepted traces as sent");
    check.expect(monitor.status() == (0x3u | 0xcu | 0xf0u | 0x100u), "both stable, accepted, matched 3, in sequence");
    check.expect(monitor.change_flags() == 3, "both change flags set");
    check.expect(monitor.word(0) == static_cast<std::uint32_t>(sm[1] << 16 | sm[2] << 8 | sm[3]),
                 "sm word 0 holds bytes 0 to 3 from bits 31:24");
    check.expect(monitor.word(16 + 8) == (static_cast<std::uint32_t>(pm[32]) << 24 | pm[33] << 16 | pm[34] << 8 | pm[35]),
                 "pm word 8 holds the first operator bytes");
    check.expect(monitor.read(tti_base_address + 31) == monitor.word(31) && monitor.read(0x01223) == 0 &&
                     monitor.read(0x0123f) == 0,
                 "register view");

    // the all-zero tcm traces are accepted alongside
    check.expect(monitor.read(0x01222) == 0x0fff3f3fu, "every tcm trace stable, accepted, count 3");
}

void test_tti_byte_change(Checker& check, bool bad)
{
    Trace sm = trace_text("A-END", "Z-END", "first");
    Trace pm = trace_text("PATH", "PATH-SINK", "path");
    Trace corrupted = sm;
    corrupted[37] ^= 0x20;
    Trace replaced = trace_text("B-END", "Z-END", "second");

    TraceFeed feed;
    feed.multiframes(tti_accept_count, sm, pm);
    feed.monitor.clear_changes(3);
    check.expect(feed.monitor.trace[0].stable() && feed.monitor.trace[1].stable(), "both stable");

    // one byte differs in one multiframe and the trace then returns
    feed.until_slot(37, sm, pm);
    check.expect(feed.monitor.trace[0].stable(), "stable up to the differing byte");
    feed.frame(corrupted, pm);
    check.expect(!feed.monitor.trace[0].stable() && feed.monitor.trace[1].stable(), "sm stable falls on byte 37, pm kept");
    feed.until_slot(0, corrupted, pm);
    check.expect(feed.monitor.trace[0].matched == 1 && feed.monitor.trace[0].accepted == sm,
                 "accepted copy kept, the corrupted multiframe counts 1");

    int returned = 0;
    for (int m = 1; m <= 4 && !returned; ++m) {
        feed.multiframes(1, sm, pm);
        if (feed.monitor.trace[0].stable())
            returned = m;
    }
    check.expect(returned == (bad ? 2 : tti_accept_count), "stable again after " + std::to_string(returned) + " multiframes");
    check.expect(feed.monitor.change_flags() == 0, "the same trace accepted again raises no change");

    // a new trace is accepted on its third multiframe
    feed.multiframes(tti_accept_count - 1, replaced, pm);
    check.expect(feed.monitor.trace[0].accepted == sm && !feed.monitor.trace[0].stable(), "two multiframes do not replace it");
    feed.multiframes(1, replaced, pm);
    check.expect(feed.monitor.trace[0].accepted == replaced && feed.monitor.change_flags() == 1,
                 "third multiframe replaces it and sets the sm change flag");
}

void test_tti_out_of_frame(Checker& check, bool bad)
{
    Trace sm = trace_text("SOURCE", "SINK", "kept through a loss");
    Trace pm = trace_text("PM", "PM", "");

    TraceFeed feed;
    feed.mfas = 17;
    feed.multiframes(5, sm, pm);
    feed.monitor.clear_changes(3);
    feed.until_slot(20, sm, pm);

    // one frame out of frame mid-multiframe
    feed.frame(sm, pm, bad);
    check.expect(!feed.monitor.trace[0].stable() && !feed.monitor.trace[1].stable(), "stable falls on the missed frame");
    check.expect(feed.monitor.trace[0].matched == 0 && !feed.monitor.in_sequence, "count restarts, sequence lost");
    check.expect(feed.monitor.trace[0].accepted == sm && feed.monitor.trace[1].accepted == pm, "accepted copies kept");

    feed.until_slot(63, sm, pm);
    check.expect(!feed.monitor.in_sequence && feed.monitor.status() == 0xcu, "rest of the multiframe not taken");
    feed.frame(sm, pm);
    feed.frame(sm, pm);
    check.expect(feed.monitor.in_sequence && feed.monitor.position == 1, "a new multiframe starts at mfas 0");

    int stable_after = 0;
    feed.until_slot(0, sm, pm);
    check.expect(feed.monitor.trace[0].matched == 1, "the multiframe from mfas 0 on counts 1");
    for (int m = 2; m <= 4 && !stable_after; ++m) {
        feed.multiframes(1, sm, pm);
        if (feed.monitor.trace[0].stable())
            stable_after = m;
    }
    check.expect(stable_after == tti_accept_count, "stable again after " + std::to_string(stable_after) + " multiframes");

    // an mfas that does not follow breaks the multiframe as a missed frame does
    feed.until_slot(10, sm, pm);
    feed.mfas = (feed.mfas + 5) & 255;
    feed.frame(sm, pm);
    check.expect(!feed.monitor.trace[0].stable() && !feed.monitor.in_sequence, "mfas jump breaks the multiframe");
    check.expect(feed.monitor.change_flags() == 0, "no change flag through the loss");
}

void test_tti_change_flag(Checker& check, bool bad)
{
    Trace zero{};
    Trace sm = trace_text("S", "D", "");

    // an all-zero trace equals the reset value
    TraceFeed feed;
    feed.multiframes(tti_accept_count, zero, sm);
    check.expect(feed.monitor.change_flags() == 2 && (feed.monitor.status() & 0xc) == 0xc,
                 "zero sm trace accepted without a change, pm change set");
    feed.monitor.clear_changes(2);
    check.expect(feed.monitor.change_flags() == 0, "write 1 clears");

    // a clear in the clock of the acceptance loses, so the model clears before the push
    feed.multiframes(tti_accept_count - 1, sm, sm);
    feed.until_slot(63, sm, sm);
    if (!bad)
        feed.monitor.clear_changes(1);
    feed.frame(sm, sm);
    if (bad)
        feed.monitor.clear_changes(1);
    check.expect(feed.monitor.change_flags() == 1, "event in the clock of a clear stays set");
    feed.monitor.clear_changes(1);

    feed.multiframes(4, sm, sm);
    check.expect(feed.monitor.change_flags() == 0, "no change while the trace is kept");

    feed.monitor.reset();
    check.expect(feed.monitor.status() == 0 && feed.monitor.word(3) == 0 && feed.monitor.change_flags() == 0,
                 "reset clears the copies and flags");
}

int template_byte(int row, int column) { return (row - 1) * overhead_columns + column - 1; }

void test_tti_tcm_traces(Checker& check, bool bad)
{
    // trail t: frame word and byte of its tti byte, tcm6 to tcm4 on row 2 and tcm3 to tcm1 on row 3
    std::array<std::pair<int, int>, trail_count> places = {{
        {0, 7}, {510, 9}, {510, 6}, {510, 3}, {510, 0}, {255, 10}, {255, 7}, {255, 4},
    }};

    // the misreading that numbers the row 3 levels from the left
    if (bad)
        std::swap(places[tcm_trail(1)], places[tcm_trail(3)]);

    std::array<Trace, trail_count> sent;
    for (int t = 0; t < trail_count; ++t)
        sent[t] = trace_text(("SRC" + std::to_string(t)).c_str(), ("DST" + std::to_string(t)).c_str(), "operator");
    auto frame_for = [&](int mfas, const std::array<Trace, trail_count>& traces) {
        Frame frame{};
        frame[byte_index(1, mfas_column)] = static_cast<u8>(mfas);
        for (int t = 0; t < trail_count; ++t)
            frame[places[t].first * word_bytes + places[t].second] = traces[t][mfas & 63];
        return frame;
    };

    TrailTraceMonitor monitor;
    int mfas = 0;
    std::vector<int> acceptance_frames;
    std::uint32_t events = 0;
    for (int f = 0; f < 5 * tti_bytes; ++f, mfas = (mfas + 1) & 255) {
        monitor.push(frame_for(mfas, sent), true, static_cast<u8>(mfas));
        if (monitor.accepted_now()) {
            acceptance_frames.push_back(f);
            events |= monitor.accepted_now();
        }
    }
    int wrong = 0;
    for (int t = 0; t < trail_count; ++t)
        wrong += monitor.trace[t].accepted != sent[t];
    check.expect(wrong == 0, std::to_string(wrong) + " traces differ from those sent");
    check.expect(acceptance_frames == std::vector<int>({191, 255, 319}), "acceptance at the end of multiframes 3 to 5");
    check.expect(events == 0xff, "an acceptance event on every trail");
    check.expect(monitor.change_flags() == 0xff, "change bits 7:0 set");
    check.expect(monitor.tcm_status() == 0x0fff3f3fu && monitor.status() == 0x1ffu, "tcm and sm/pm status");

    // register view of the tcm traces
    int words = 0;
    for (int k = 1; k <= tcm_levels; ++k)
        for (int w = 0; w < 16; ++w) {
            const Trace& trace = sent[tcm_trail(k)];
            std::uint32_t expected = static_cast<std::uint32_t>(trace[4 * w]) << 24 | trace[4 * w + 1] << 16 |
                                     trace[4 * w + 2] << 8 | trace[4 * w + 3];
            words += monitor.read(tti_tcm_base_address + 16 * (k - 1) + w) != expected;
        }
    check.expect(words == 0, std::to_string(words) + " words of TTI_TCM1 to TTI_TCM6 wrong");
    monitor.clear_changes(0x14);
    check.expect(monitor.read(tti_change_address) == 0xeb, "write 1 clears tcm1 and tcm3 alone");

    // a tcm2 byte differs in one multiframe, the others stay stable
    std::array<Trace, trail_count> corrupted = sent;
    corrupted[tcm_trail(2)][20] ^= 0x01;
    for (int f = 0; f < tti_bytes; ++f, mfas = (mfas + 1) & 255) {
        monitor.push(frame_for(mfas, f < 32 ? corrupted : sent), true, static_cast<u8>(mfas));
        if ((mfas & 63) == 63)
            check.expect(monitor.accepted_now() == (0xffu & ~(1u << tcm_trail(2))), "tcm2 not accepted");
    }
    check.expect(monitor.tcm_status() == (0x0fff3f3fu & ~(3u << 18) & ~2u) + (1u << 18), "tcm2 count 1, not stable");
    check.expect(monitor.trace[tcm_trail(2)].accepted == sent[tcm_trail(2)], "tcm2 keeps its accepted copy");

    monitor.reset();
    check.expect(monitor.tcm_status() == 0 && monitor.read(tti_tcm_base_address + 95) == 0 && monitor.change_flags() == 0,
                 "reset clears the tcm copies");
}

void test_tcm_positions(Checker& check, bool bad)
{
    // ITU-T G.709 clause 15.8.2.2, the TTI, BIP-8 and status columns of each level
    struct Field {
        int level;
        int row;
        int first_column;
        int word;
        int first_byte;
    };
    std::vector<Field> fields = {
        {1, 3, 7, 510, 6},  {2, 3, 4, 510, 3}, {3, 3, 1, 510, 0},
        {4, 2, 11, 255, 10}, {5, 2, 8, 255, 7}, {6, 2, 5, 255, 4},
    };

    // the misreading that numbers the row 3 levels from the left
    if (bad)
        std::swap(fields[0].level, fields[2].level);

    for (const Field& field : fields) {
        int t = field.level;
        std::string name = "tcm" + std::to_string(t);
        check.expect(bip_position_row(t + 1) == field.row, name + " row");
        check.expect(tcm_tti_column(t) == field.first_column, name + " tti column");
        check.expect(bip_position_column(t + 1) == field.first_column + 1, name + " bip-8 column");
        check.expect(tcm_status_column(t) == field.first_column + 2, name + " status column");
        check.expect(byte_index(field.row, field.first_column + 1) == field.word * word_bytes + field.first_byte + 1,
                     name + " bip-8 byte of frame word " + std::to_string(field.word));
    }
    check.expect(bip_position_row(0) == 1 && bip_position_column(0) == 9, "sm bip-8 at row 1 column 9");
    check.expect(bip_position_row(1) == 3 && bip_position_column(1) == 11, "pm bip-8 at row 3 column 11");
    check.expect(bip_position_column(bip_positions) == 0 && tcm_status_column(0) == 0, "no position outside 0 to 7");

    // bits 1 to 4 bei/biae, bit 5 bdi, bits 6 to 8 stat, bit 1 the msb
    check.expect(status_bdi(0x08) == 1 && status_bdi(0xf7) == 0, "bdi is bit 3");
    check.expect(status_stat(0x05) == 5 && status_stat(0xf8) == 0, "stat is bits 2:0");
}

void test_bei_biae(Checker& check, bool bad)
{
    const std::array<int, 16> bei = {0, 1, 2, 3, 4, 5, 6, 7, 8, 0, 0, 0, 0, 0, 0, 0};
    std::array<int, 16> reference = bei;

    // a receiver that adds every value
    if (bad)
        for (int value = 9; value < 16; ++value)
            reference[value] = value;

    for (int value = 0; value < 16; ++value)
        for (int low : {0x0, 0x8, 0x7, 0xf}) {
            u8 status = static_cast<u8>(value << 4 | low);
            check.expect(bei_value(status) == reference[value], "bei of " + std::to_string(value));
            check.expect(biae(status) == (value == 0xb), "biae of " + std::to_string(value));
        }
}

struct TcmRun {
    std::vector<TxFrame> sent;
    std::vector<BipCheck> checks;
};

TcmRun run_tcm_frames(TxGenerator& tx, int frames)
{
    TcmRun run;
    BipMonitor monitor;
    for (int f = 0; f < frames; ++f) {
        run.sent.push_back(tx.next());
        run.checks.push_back(monitor.push(rx_decode(run.sent.back().scrambled).corrected));
    }
    return run;
}

std::array<int, bip_positions> received_errors(const BipCheck& bip)
{
    std::array<int, bip_positions> errors{};
    errors[0] = bip.sm_errors;
    errors[1] = bip.pm_errors;
    for (int t = 1; t <= tcm_levels; ++t)
        errors[t + 1] = bip.tcm[t - 1].errors;
    return errors;
}

void test_tcm_generation(Checker& check, bool bad)
{
    const std::array<u8, bip_positions> masks = {0x7f, 0xff, 0x01, 0x03, 0x07, 0x0f, 0x1f, 0x3f};
    std::array<u8, bip_positions> expected_masks = masks;

    // the levels taken in the order of the frame bytes
    if (bad)
        std::reverse(expected_masks.begin() + 2, expected_masks.end());

    // each position masked alone with every level generated
    int crossed = 0;
    for (int position = 0; position < bip_positions; ++position) {
        TxGenerator tx;
        tx.config.tcm_select = 0x3f;
        if (position == 0)
            tx.config.sm_bip_mask = masks[0];
        else if (position == 1)
            tx.config.pm_bip_mask = masks[1];
        else
            tx.config.tcm_bip_mask[position - 2] = masks[position];
        TcmRun run = run_tcm_frames(tx, 4);
        for (int f = 2; f < 4; ++f) {
            std::array<int, bip_positions> errors = received_errors(run.checks[f]);
            for (int p = 0; p < bip_positions; ++p) {
                int expected = p == position ? popcount(expected_masks[p]) : 0;
                crossed += errors[p] != expected;
            }
            for (const TcmCheck& tcm : run.checks[f].tcm)
                crossed += !tcm.compared;
        }
    }
    check.expect(crossed == 0, "a mask at one position shows there alone, " + std::to_string(crossed) + " misses");

    // some levels generated, distinct masks, overhead from the template
    std::mt19937 rng(17);
    TxGenerator tx;
    tx.config.use_template = true;
    for (auto& frame : tx.overhead_template)
        for (auto& byte : frame)
            byte = static_cast<u8>(rng());
    const std::uint8_t select = 0x2d;
    tx.config.tcm_select = select;
    tx.config.sm_bip_mask = masks[0];
    tx.config.pm_bip_mask = masks[1];
    for (int t = 1; t <= tcm_levels; ++t)
        tx.config.tcm_bip_mask[t - 1] = masks[t + 1];
    TcmRun run = run_tcm_frames(tx, 6);

    for (int f = 0; f < 6; ++f) {
        const TxFrame& sent = run.sent[f];
        const BipCheck& bip = run.checks[f];
        const auto& overhead = tx.overhead_template[sent.mfas];
        std::string frame = " in frame " + std::to_string(f);
        check.expect(bip.valid == (f >= 2), "compared from frame 2 on" + frame);
        for (int t = 1; t <= tcm_levels; ++t) {
            bool selected = (select >> (t - 1)) & 1;
            int row = bip_position_row(t + 1);
            int column = bip_position_column(t + 1);
            const TcmCheck& tcm = bip.tcm[t - 1];
            std::string level = "tcm" + std::to_string(t) + frame;
            check.expect(sent.applied_mask[t + 1] == (selected ? masks[t + 1] : 0), level + " applied mask");
            check.expect(tcm.compared == bip.valid, level + " compared like sm and pm");
            check.expect(tcm.received == sent.plain[byte_index(row, column)], level + " received byte");
            check.expect(tcm.status == overhead[template_byte(row, tcm_status_column(t))], level + " status from template");
            check.expect(sent.plain[byte_index(row, tcm_tti_column(t))] == overhead[template_byte(row, tcm_tti_column(t))],
                         level + " tti from template");
            if (!selected)
                check.expect(tcm.received == overhead[template_byte(row, column)], level + " keeps the template byte");
            else if (bip.valid)
                check.expect(tcm.errors == popcount(expected_masks[t + 1]), level + " errors equal the mask bits");
        }
        if (bip.valid)
            check.expect(bip.sm_errors == popcount(expected_masks[0]) && bip.pm_errors == popcount(expected_masks[1]),
                         "sm and pm errors" + frame);
    }

    // release 1.0 frames with no level selected and the template off
    TxGenerator plain;
    plain.config.tcm_bip_mask = {0xff, 0xff, 0xff, 0xff, 0xff, 0xff};
    int nonzero = 0;
    for (int f = 0; f < 3; ++f) {
        TxFrame sent = plain.next();
        for (int t = 1; t <= tcm_levels; ++t) {
            int row = bip_position_row(t + 1);
            for (int column = tcm_tti_column(t); column <= tcm_status_column(t); ++column)
                nonzero += sent.plain[byte_index(row, column)] != 0;
            nonzero += sent.applied_mask[t + 1] != 0;
        }
    }
    check.expect(nonzero == 0, "levels not selected stay zero without the template");
}

void test_bip_counted_run(Checker& check, bool bad)
{
    TxGenerator tx;
    tx.config.bip_counted = true;
    tx.config.tcm_select = 0x3f;
    tx.config.sm_bip_mask = 0x11;
    tx.config.pm_bip_mask = 0x22;
    tx.config.tcm_bip_mask = {0x01, 0x02, 0x04, 0x08, 0x10, 0x20};
    const std::array<u8, bip_positions> masks = {0x11, 0x22, 0x01, 0x02, 0x04, 0x08, 0x10, 0x20};

    std::vector<bool> masked;
    std::vector<std::uint32_t> left;
    std::array<u8, 2> history{};
    int wrong_bytes = 0;
    auto step = [&](int count) {
        for (int i = 0; i < count; ++i) {
            TxFrame sent = tx.next();
            masked.push_back(sent.bip_masks_on);
            left.push_back(tx.bip_frames_left());
            for (int p = 0; p < bip_positions; ++p) {
                u8 applied = sent.bip_masks_on ? masks[p] : 0;
                wrong_bytes += sent.applied_mask[p] != applied;
                wrong_bytes += sent.plain[byte_index(bip_position_row(p), bip_position_column(p))] != (history[0] ^ applied);
            }
            history = {history[1], bip8(sent.plain)};
        }
    };

    // a run of 3
    step(2);
    tx.start_bip_run(3);
    check.expect(tx.bip_frames_left() == 3, "left loaded with the run");
    step(5);
    std::vector<bool> expected = {false, false, true, true, true, false, false};
    std::vector<std::uint32_t> expected_left = {0, 0, 2, 1, 0, 0, 0};

    // an overlong run from a count that stops one late
    if (bad) {
        expected[5] = true;
        expected_left[4] = 1;
    }
    check.expect(masked == expected, "exactly 3 frames of a run of 3 masked");
    check.expect(left == expected_left, "left counts down by one a frame");

    // a restart mid-run replaces what is left
    masked.clear();
    left.clear();
    tx.start_bip_run(4);
    step(2);
    tx.start_bip_run(3);
    check.expect(tx.bip_frames_left() == 3, "a restart mid-run loads the new count");
    step(4);
    check.expect(masked == std::vector<bool>({true, true, true, true, true, false}), "2 frames of the old run and 3 of the new");
    check.expect(left == std::vector<std::uint32_t>({3, 2, 2, 1, 0, 0}), "left after the restart");

    // a write of 0 ends the run, and reset ends it too
    masked.clear();
    tx.start_bip_run(5);
    step(1);
    tx.start_bip_run(0);
    step(2);
    check.expect(masked == std::vector<bool>({true, false, false}), "a write of 0 ends the run");
    tx.start_bip_run(7);
    tx.reset();
    history = {};
    check.expect(tx.bip_frames_left() == 0, "reset ends the run");

    // continuous masks while the run still counts down
    masked.clear();
    left.clear();
    tx.config.bip_counted = false;
    tx.start_bip_run(2);
    step(3);
    check.expect(masked == std::vector<bool>({true, true, true}), "continuous mode masks every frame");
    check.expect(left == std::vector<std::uint32_t>({1, 0, 0}), "a run counts down in continuous mode");
    tx.config.bip_counted = true;
    masked.clear();
    step(1);
    check.expect(masked == std::vector<bool>({false}), "counted mode after the run masks nothing");
    check.expect(wrong_bytes == 0, "bip-8 bytes carry the applied masks, " + std::to_string(wrong_bytes) + " wrong");
}

struct AccountingReference {
    std::array<std::array<std::pair<u8, bool>, bip_positions>, 4> table{};
    BipAccountingCounters counters;
    bool lose_overwrites = false;

    void write(int frame, int position, u8 mask)
    {
        auto& entry = table[frame][position];
        if (entry.second && !lose_overwrites) {
            counters.not_compared += popcount(entry.first);
            counters.pending -= popcount(entry.first);
        }
        if (entry.second && lose_overwrites)
            counters.pending -= popcount(entry.first);
        entry = {mask, true};
        counters.injected += popcount(mask);
        counters.pending += popcount(mask);
    }

    void read(int frame, const std::array<bool, bip_positions>& compared, const std::array<u8, bip_positions>& difference)
    {
        for (int p = 0; p < bip_positions; ++p) {
            auto& entry = table[frame][p];
            int mask = entry.second ? entry.first : 0;
            counters.pending -= popcount(mask);
            entry.second = false;
            if (!compared[p])
                counters.not_compared += popcount(mask);
            else if (difference[p] == mask)
                counters.matched += popcount(mask);
            else {
                counters.mismatched += popcount(mask);
                ++counters.mismatched_positions;
            }
        }
    }
};

bool same_counters(const BipAccountingCounters& a, const BipAccountingCounters& b)
{
    return a.injected == b.injected && a.matched == b.matched && a.mismatched == b.mismatched &&
           a.not_compared == b.not_compared && a.mismatched_positions == b.mismatched_positions &&
           a.pending == b.pending;
}

void test_bip_accounting(Checker& check, bool bad)
{
    // single cases
    BipAccounting table;
    std::array<bool, bip_positions> all{};
    all.fill(true);
    std::array<bool, bip_positions> skipped{};
    std::array<u8, bip_positions> none{};
    table.write(1, 3, 0x0f);
    table.write(1, 3, 0x03);
    check.expect(table.counters().not_compared == 4 && table.counters().pending == 2,
                 "overwrite of a pending entry is not compared");
    std::array<u8, bip_positions> difference{};
    difference[3] = 0x03;
    difference[5] = 0x40;
    table.read(1, all, difference);
    check.expect(table.counters().matched == 2 && table.counters().mismatched == 0, "received difference equal to the mask");
    check.expect(table.counters().mismatched_positions == 1, "error without a mask is one mismatched position");
    table.read(1, all, difference);
    check.expect(table.counters().matched == 2 && table.counters().mismatched == 0 &&
                     table.counters().mismatched_positions == 3,
                 "an entry read twice counts a mask of 0");
    table.write(2, 0, 0xff);
    table.clear();
    check.expect(table.counters().injected == 8 && table.counters().pending == 8 && table.counters().not_compared == 0,
                 "clear restarts injected at the pending bits");
    table.read(2, skipped, none);
    check.expect(table.counters().not_compared == 8 && table.counters().pending == 0, "not compared bits of a read");

    // random writes, reads, overwrites and clears against a reference
    std::mt19937 rng(2024);
    BipAccounting model;
    AccountingReference reference;
    reference.lose_overwrites = bad;
    int unbalanced = 0;
    int differ = 0;
    int overwrites = 0;
    for (int step = 0; step < 20000; ++step) {
        int action = static_cast<int>(rng() % 16);
        int frame = static_cast<int>(rng() % 4);
        if (action < 10) {
            int position = static_cast<int>(rng() % bip_positions);
            u8 mask = rng() % 3 ? static_cast<u8>(rng()) : 0;
            overwrites += reference.table[frame][position].second;
            model.write(frame, position, mask);
            reference.write(frame, position, mask);
        } else if (action < 15) {
            std::array<bool, bip_positions> compared{};
            std::array<u8, bip_positions> received{};
            for (int p = 0; p < bip_positions; ++p) {
                compared[p] = rng() % 4 != 0;
                const auto& entry = reference.table[frame][p];
                received[p] = entry.second ? entry.first : 0;
                if (rng() % 8 == 0)
                    received[p] ^= static_cast<u8>(1u << (rng() % 8));
            }
            model.read(frame, compared, received);
            reference.read(frame, compared, received);
        } else {
            model.clear();
            std::uint64_t pending = reference.counters.pending;
            reference.counters = {};
            reference.counters.injected = pending;
            reference.counters.pending = pending;
        }

        const BipAccountingCounters& c = model.counters();
        unbalanced += c.injected != c.matched + c.mismatched + c.not_compared + c.pending;
        const BipAccountingCounters& r = reference.counters;
        unbalanced += r.injected != r.matched + r.mismatched + r.not_compared + r.pending;
        differ += !same_counters(c, r);
    }
    check.expect(overwrites > 1000, "the sequence overwrites pending entries");
    check.expect(unbalanced == 0, "injected equals matched, mismatched, not compared and pending, " +
                                      std::to_string(unbalanced) + " steps off");
    check.expect(differ == 0, "counters follow the reference, " + std::to_string(differ) + " steps differ");
    model.reset();
    check.expect(same_counters(model.counters(), BipAccountingCounters{}), "reset zeroes every counter");
}

void test_tcm_counters(Checker& check, bool bad)
{
    std::mt19937 rng(5);
    TxGenerator tx;
    tx.config.use_template = true;
    for (auto& frame : tx.overhead_template)
        for (auto& byte : frame)
            byte = static_cast<u8>(rng());
    tx.overhead_template[3][template_byte(2, tcm_status_column(5))] = 0xb5;
    const std::uint8_t select = 0x1a;
    tx.config.tcm_select = 0x3f;
    tx.config.bip_counted = true;
    tx.config.sm_bip_mask = 0x03;
    tx.config.tcm_bip_mask = {0x01, 0x03, 0x07, 0x0f, 0x1f, 0x3f};
    tx.start_bip_run(5);

    // a receiver that ignores its select
    std::uint8_t monitored = bad ? 0x3f : select;

    const int frames = 8;
    BipMonitor monitor;
    AnalyzerCounters counters;
    BipAccounting accounting;
    std::array<TcmCounters, tcm_levels> expected{};
    std::uint64_t masked_bits = 0;
    for (int f = 0; f < frames; ++f) {
        TxFrame sent = tx.next();
        for (int p = 0; p < bip_positions; ++p)
            accounting.write(sent.mfas & 3, p, sent.applied_mask[p]);

        // an error that the decoder leaves in the tcm4 byte
        RxFrame received = rx_decode(sent.scrambled);
        u8 line_error = f == 4 ? 0x80 : 0;
        received.corrected[byte_index(bip_position_row(5), bip_position_column(5))] ^= line_error;
        BipCheck bip = monitor.push(received.corrected);
        counters.count(received, bip, monitored);

        std::array<bool, bip_positions> compared{};
        std::array<u8, bip_positions> difference{};
        compared[0] = compared[1] = bip.valid;
        difference[0] = bip.sm_expected ^ bip.sm_received;
        difference[1] = bip.pm_expected ^ bip.pm_received;
        for (int t = 1; t <= tcm_levels; ++t) {
            const TcmCheck& tcm = bip.tcm[t - 1];
            compared[t + 1] = tcm.compared && ((select >> (t - 1)) & 1);
            difference[t + 1] = tcm.expected ^ tcm.received;
        }
        accounting.read(received.mfas & 3, compared, difference);

        for (int t = 1; t <= tcm_levels; ++t) {
            if (!((select >> (t - 1)) & 1))
                continue;
            u8 difference = sent.applied_mask[t + 1] ^ (t == 4 ? line_error : 0);
            int errors = f >= 2 ? popcount(difference) : 0;
            u8 status = tx.overhead_template[sent.mfas][template_byte(bip_position_row(t + 1), tcm_status_column(t))];
            expected[t - 1].bip_errors += errors;
            expected[t - 1].errored_frames += errors > 0;
            expected[t - 1].bei += bei_value(status);
            expected[t - 1].biae_frames += biae(status);
            if (f >= 2)
                masked_bits += popcount(sent.applied_mask[t + 1]);
        }
        if (f >= 2)
            masked_bits += popcount(sent.applied_mask[0]) + popcount(sent.applied_mask[1]);

        std::uint32_t status = 0;
        for (int t = 1; t <= tcm_levels; ++t) {
            u8 byte = tx.overhead_template[sent.mfas][template_byte(bip_position_row(t + 1), tcm_status_column(t))];
            status |= static_cast<std::uint32_t>((byte >> 3) & 1) << (t - 1);
            status |= static_cast<std::uint32_t>(byte & 7) << (3 * t + 5);
        }
        check.expect(tcm_status_word(bip) == status, "tcm status of frame " + std::to_string(f));
    }

    for (int t = 1; t <= tcm_levels; ++t) {
        const TcmCounters& got = counters.tcm[t - 1];
        const TcmCounters& want = expected[t - 1];
        std::string level = "tcm" + std::to_string(t);
        check.expect(got.bip_errors == want.bip_errors && got.errored_frames == want.errored_frames,
                     level + " bip-8 errors " + std::to_string(got.bip_errors) + ", " + std::to_string(want.bip_errors) +
                         " expected");
        check.expect(got.bei == want.bei && got.biae_frames == want.biae_frames, level + " bei and biae");
    }
    check.expect(expected[4].biae_frames > 0, "a biae frame sent on tcm5");

    // frames 0 and 1 are not compared
    const BipAccountingCounters& c = accounting.counters();
    check.expect(c.mismatched_positions == 1 && c.mismatched == 4, "line error on the tcm4 byte mismatches");
    check.expect(c.matched + c.mismatched == masked_bits, "compared bits are the masked bits of frames 2 to 7");
    check.expect(c.injected == c.matched + c.mismatched + c.not_compared + c.pending && c.pending == 0,
                 "accounting balance with nothing pending");
}

void test_maintenance_frames(Checker& check, bool bad)
{
    const std::array<u8, bip_positions> masks = {0x81, 0x42, 0x01, 0x03, 0x07, 0x0f, 0x1f, 0x3f};
    const std::array<u8, 4> patterns = {0x00, 0xff, 0x66, 0x55};
    const int frames = 9;
    const int first = 3;
    const int last = 4;

    for (int signal = maintenance_ais; signal <= maintenance_lck; ++signal) {
        std::string name = "signal " + std::to_string(signal);
        std::mt19937 rng(40 + signal);
        TxGenerator tx;
        tx.config.use_template = true;
        for (auto& frame : tx.overhead_template)
            for (auto& byte : frame)
                byte = static_cast<u8>(rng());
        tx.config.tcm_select = 0x3f;
        tx.config.sm_bip_mask = masks[0];
        tx.config.pm_bip_mask = masks[1];
        for (int t = 1; t <= tcm_levels; ++t)
            tx.config.tcm_bip_mask[t - 1] = masks[t + 1];
        TxGenerator reference = tx;

        std::vector<TxFrame> sent;
        std::vector<TxFrame> plain;
        for (int f = 0; f < frames; ++f) {
            tx.config.maintenance = f >= first && f <= last ? signal : maintenance_none;
            sent.push_back(tx.next());
            plain.push_back(reference.next());
        }

        // a generator that holds the prbs over a maintenance frame
        if (bad && signal == maintenance_oci) {
            TxGenerator held = reference;
            held.reset();
            held.config.maintenance = maintenance_none;
            for (int f = 0; f < frames - (last - first + 1); ++f)
                plain[f < first ? f : f + last - first + 1] = held.next();
        }

        int replaced = 0;
        int kept = 0;
        int payload = 0;
        for (int f = 0; f < frames; ++f) {
            bool maintenance = f >= first && f <= last;
            check.expect(sent[f].maintenance == (maintenance ? signal : maintenance_none), name + " reported signal");
            for (int row = 1; row <= frame_rows; ++row)
                for (int column = 1; column <= payload_last_column; ++column) {
                    u8 value = sent[f].plain[byte_index(row, column)];
                    if (maintenance && maintenance_byte(row, column))
                        replaced += value != patterns[signal];
                    else if (column >= payload_first_column)
                        payload += value != plain[f].plain[byte_index(row, column)];
                    else if (row == 1 && column != sm_bip_column)
                        kept += value != plain[f].plain[byte_index(row, column)];
                }
        }
        check.expect(replaced == 0, name + ": rows 2 to 4 of the overhead, the opu and the payload carry the pattern, " +
                                        std::to_string(replaced) + " bytes differ");
        check.expect(kept == 0, name + ": row 1 columns 1 to 14 as generated, " + std::to_string(kept) + " bytes differ");
        check.expect(payload == 0, name + ": prbs resumes where it would have been, " + std::to_string(payload) +
                                       " payload bytes differ");

        u8 status = sent[first].plain[byte_index(pm_bip_row, pm_bip_column + 1)];
        check.expect(status_stat(status) == 8 - signal, name + ": pm stat reads " + std::to_string(status_stat(status)));
        for (int t = 1; t <= tcm_levels; ++t)
            check.expect(status_stat(sent[last].plain[byte_index(bip_position_row(t + 1), tcm_status_column(t))]) ==
                             8 - signal,
                         name + ": tcm" + std::to_string(t) + " stat");

        // bip over the frame as sent, every mask after the signal
        BipMonitor monitor;
        for (int f = 0; f < frames; ++f) {
            const TxFrame& frame = sent[f];
            bool maintenance = f >= first && f <= last;
            BipCheck bip = monitor.push(rx_decode(frame.scrambled).corrected);
            u8 parity = f >= 2 ? bip8(sent[f - 2].plain) : 0;
            std::string where = name + ", frame " + std::to_string(f);
            check.expect(frame.sm_bip == (parity ^ masks[0]), where + ": sm bip-8 inserted with its mask");
            check.expect(frame.applied_mask[0] == masks[0] && !frame.bip_overwritten[0], where + ": sm entry");
            for (int p = 1; p < bip_positions; ++p) {
                check.expect(frame.bip_overwritten[p] == maintenance, where + ": overwritten flag");
                check.expect(frame.applied_mask[p] == (maintenance ? 0 : masks[p]), where + ": applied mask");
            }
            if (f < 2)
                continue;
            std::array<int, bip_positions> errors = received_errors(bip);
            check.expect(errors[0] == popcount(masks[0]), where + ": sm errors are the mask bits");
            if (!maintenance)
                for (int p = 1; p < bip_positions; ++p)
                    check.expect(errors[p] == popcount(masks[p]),
                                 where + ": position " + std::to_string(p) + " errors are the mask bits");
        }
    }

    // a maintenance frame is one frame of a counted run
    TxGenerator tx;
    tx.config.bip_counted = true;
    tx.config.pm_bip_mask = 0x0f;
    tx.start_bip_run(3);
    std::vector<bool> masked;
    std::vector<u8> pm_masks;
    for (int f = 0; f < 4; ++f) {
        tx.config.maintenance = f == 1 ? maintenance_ais : maintenance_none;
        TxFrame frame = tx.next();
        masked.push_back(frame.bip_masks_on);
        pm_masks.push_back(frame.applied_mask[1]);
    }
    check.expect(masked == std::vector<bool>({true, true, true, false}), "the run counts the maintenance frame");
    check.expect(pm_masks == std::vector<u8>({0x0f, 0x00, 0x0f, 0x00}), "no pm mask in the maintenance frame");
}

void test_maintenance_accounting(Checker& check, bool bad)
{
    // every level generated and monitored, masks throughout, ais in frames 4 to 9
    TxGenerator tx;
    tx.config.tcm_select = 0x3f;
    tx.config.sm_bip_mask = 0x01;
    tx.config.pm_bip_mask = 0x02;
    tx.config.tcm_bip_mask = {0x04, 0x08, 0x10, 0x20, 0x40, 0x80};

    BipMonitor monitor;
    BipAccounting accounting;
    AnalyzerCounters counters;
    std::uint64_t compared_bits = 0;
    const int frames = 14;
    for (int f = 0; f < frames; ++f) {
        tx.config.maintenance = f >= 4 && f <= 9 ? maintenance_ais : maintenance_none;
        TxFrame sent = tx.next();
        for (int p = 0; p < bip_positions; ++p)
            accounting.write(sent.mfas & 3, p, sent.applied_mask[p], sent.bip_overwritten[p] && !bad);

        RxFrame received = rx_decode(sent.scrambled);
        BipCheck bip = monitor.push(received.corrected);
        counters.count(received, bip, 0x3f);
        std::array<bool, bip_positions> compared{};
        std::array<u8, bip_positions> difference{};
        compared[0] = compared[1] = bip.valid;
        difference[0] = bip.sm_expected ^ bip.sm_received;
        difference[1] = bip.pm_expected ^ bip.pm_received;
        for (int t = 1; t <= tcm_levels; ++t) {
            compared[t + 1] = bip.tcm[t - 1].compared;
            difference[t + 1] = bip.tcm[t - 1].expected ^ bip.tcm[t - 1].received;
        }
        accounting.read(received.mfas & 3, compared, difference);
        if (bip.valid)
            for (int p = 0; p < bip_positions; ++p)
                compared_bits += popcount(sent.applied_mask[p]);
    }

    const BipAccountingCounters& c = accounting.counters();
    check.expect(c.mismatched_positions == 0 && c.mismatched == 0,
                 "no mismatched position from the signal, " + std::to_string(c.mismatched_positions) + " counted");
    check.expect(c.matched == compared_bits, "every mask bit outside the signal matched");
    check.expect(c.injected == c.matched + c.mismatched + c.not_compared + c.pending && c.pending == 0,
                 "accounting balance exact");

    // frames 6 to 9 compare ff with the bip-8 of an all-ones frame, which is 00
    check.expect(counters.pm_bip_errors >= 4 * 8 && counters.tcm[5].errored_frames == frames - 2,
                 "pm and tcm counters count the received bytes");

    // the flag holds until the next write of its entry
    BipAccounting table;
    std::array<bool, bip_positions> all{};
    all.fill(true);
    std::array<u8, bip_positions> difference{};
    difference[3] = 0xff;
    table.write(1, 3, 0, true);
    table.read(1, all, difference);
    table.read(1, all, difference);
    check.expect(table.counters().mismatched_positions == 0, "a flagged entry is not compared until rewritten");
    table.write(1, 3, 0x0f);
    table.read(1, all, difference);
    check.expect(table.counters().mismatched_positions == 1 && table.counters().mismatched == 4,
                 "the next write clears the flag");
}

// counted frames with chosen status bytes, every level monitored
struct DefectFeed {
    DefectMonitor monitor;
    TrailFrame frame;
    std::uint8_t select = 0x3f;
    FramePrimitives last;

    DefectFeed()
    {
        monitor.select(select);
        for (int t = pm_trail; t < trail_count; ++t)
            frame.status[t] = stat_normal;
    }

    void status(int trail, u8 value) { frame.status[trail] = value; }

    void frames(int count)
    {
        for (int i = 0; i < count; ++i)
            last = monitor.step(frame, select);
    }

    bool has(int trail, std::uint32_t bit) const { return (monitor.defects(trail) & bit) != 0; }

    // frames until the defect bit reads as wanted, at most limit
    int frames_until(int trail, std::uint32_t bit, bool wanted, int limit = 20)
    {
        for (int i = 1; i <= limit; ++i) {
            frames(1);
            if (has(trail, bit) == wanted)
                return i;
        }
        return -1;
    }
};

void test_defect_stat(Checker& check, bool bad)
{
    struct Case {
        int trail;
        int stat;
        std::uint32_t bit;
    };
    std::vector<Case> cases = {
        {pm_trail, stat_ais, defect_ais},         {pm_trail, stat_oci, defect_oci},
        {pm_trail, stat_lck, defect_lck},         {tcm_trail(1), stat_ais, defect_ais},
        {tcm_trail(2), stat_oci, defect_oci},     {tcm_trail(3), stat_lck, defect_lck},
        {tcm_trail(4), stat_ltc, defect_ltc},     {tcm_trail(6), stat_iae, defect_iae},
        {pm_trail, stat_ltc, 0},                  {pm_trail, stat_iae, 0},
    };
    int needed = bad ? 2 : stat_frames;
    for (const Case& c : cases) {
        std::string name = "trail " + std::to_string(c.trail) + " stat " + std::to_string(c.stat);
        DefectFeed feed;
        feed.status(c.trail, static_cast<u8>(0xf0 | c.stat));
        feed.frames(needed - 1);
        check.expect((feed.monitor.defects(c.trail) & 0x3e) == 0, name + ": nothing before the third frame");
        feed.frames(1);
        std::uint32_t word = feed.monitor.defects(c.trail);
        check.expect((word & 0x3e) == c.bit, name + ": defect after three frames");
        check.expect(((word >> 16) & 7) == static_cast<std::uint32_t>(c.stat), name + ": accepted stat in bits 18:16");
        bool fails = c.bit == defect_ais || c.bit == defect_oci || c.bit == defect_lck || c.bit == defect_ltc;
        check.expect(((word & defect_tsf) != 0) == fails, name + ": tsf");
        int others = 0;
        for (int t = 0; t < trail_count; ++t)
            if (t != c.trail)
                others += (feed.monitor.defects(t) & 0x3ff) != 0;
        check.expect(others == 0, name + ": no other trail affected");
    }

    // a run broken by another value restarts, a frame not counted holds it
    DefectFeed feed;
    feed.status(pm_trail, stat_ais);
    feed.frames(2);
    feed.status(pm_trail, stat_lck);
    feed.frames(1);
    feed.status(pm_trail, stat_ais);
    feed.frames(2);
    check.expect(!feed.has(pm_trail, defect_ais), "two, one other, two: not accepted");
    feed.frames(1);
    check.expect(feed.has(pm_trail, defect_ais), "third equal frame accepts");
    feed.status(pm_trail, stat_normal);
    feed.frames(2);
    check.expect(feed.has(pm_trail, defect_ais), "two normal frames keep dAIS");
    feed.monitor.alarms(false, true, false);
    feed.monitor.alarms(false, false, false);
    feed.frames(1);
    check.expect(!feed.has(pm_trail, defect_ais), "frames not counted between hold the run");
    check.expect(((feed.monitor.defects(pm_trail) >> 16) & 7) == stat_normal, "accepted stat back to 001");
}

void test_defect_bdi_biae_iae(Checker& check, bool bad)
{
    int bdi_needed = bad ? 4 : bdi_frames;

    // bdi on every trail, 5 to raise and 5 to clear
    for (int t = 0; t < trail_count; ++t) {
        std::string name = "trail " + std::to_string(t);
        DefectFeed feed;
        feed.status(t, static_cast<u8>(feed.frame.status[t] | 0x08));
        check.expect(feed.frames_until(t, defect_bdi, true) == bdi_needed, name + ": dBDI after 5 frames");
        feed.status(t, static_cast<u8>(feed.frame.status[t] & ~0x08));
        feed.frames(4);
        feed.status(t, static_cast<u8>(feed.frame.status[t] | 0x08));
        feed.frames(1);
        feed.status(t, static_cast<u8>(feed.frame.status[t] & ~0x08));
        check.expect(feed.frames_until(t, defect_bdi, false) == bdi_frames, name + ": a bdi frame restarts the clear run");
        check.expect((feed.monitor.defects(t) & defect_tsf) == 0, name + ": bdi is no tsf");
    }

    // biae at sm and tcm, never at pm
    for (int t = 0; t < trail_count; ++t) {
        std::string name = "trail " + std::to_string(t);
        DefectFeed feed;
        feed.status(t, static_cast<u8>(0xb0 | (feed.frame.status[t] & 7)));
        int raised = feed.frames_until(t, defect_biae, true);
        check.expect(raised == (t == pm_trail ? -1 : biae_frames), name + ": dBIAE after 3 frames");
        feed.status(t, static_cast<u8>(0x80 | (feed.frame.status[t] & 7)));
        if (t != pm_trail)
            check.expect(feed.frames_until(t, defect_biae, false) == biae_frames, name + ": cleared after 3 others");
    }

    // sm iae from the status bit after 5 frames, both ways
    DefectFeed feed;
    feed.status(sm_trail, 0x04);
    check.expect(feed.frames_until(sm_trail, defect_iae, true) == iae_frames, "sm dIAE after 5 frames");
    feed.status(sm_trail, 0x00);
    check.expect(feed.frames_until(sm_trail, defect_iae, false) == iae_frames, "sm dIAE clear after 5 frames");
}

void test_defect_tsf_hold(Checker& check, bool bad)
{
    // pm ais carries bdi set, dAIS at frame 3 clears the run of 2
    DefectFeed feed;
    feed.status(pm_trail, 0xff);
    feed.frames(2);
    check.expect(feed.monitor.trail[pm_trail].bdi.run == 2, "bdi run 2 before dAIS");
    feed.frames(1);
    check.expect(feed.has(pm_trail, defect_ais) && feed.monitor.trail[pm_trail].bdi.run == 0, "dAIS holds the run at 0");
    feed.frames(20);
    check.expect(!feed.has(pm_trail, defect_bdi) && feed.monitor.latch(pm_trail) == (defect_tsf | defect_ais),
                 "no dBDI through the signal");

    // bdi after the signal: dAIS clears on the third normal frame, which is the first bdi frame
    feed.status(pm_trail, 0x09);
    int cleared = feed.frames_until(pm_trail, defect_ais, false);
    int after = feed.frames_until(pm_trail, defect_bdi, true);
    check.expect(cleared == stat_frames && after == bdi_frames - 1, "dBDI 5 frames after the signal, on frame " +
                                                                          std::to_string(cleared + after));

    // tsf from sm dTIM with its action holds sm bdi and biae and every trail's
    DefectFeed tim;
    for (int t = 0; t < trail_count; ++t)
        tim.status(t, static_cast<u8>(0xb8 | (tim.frame.status[t] & 7)));
    tim.frames(4);
    check.expect(tim.has(sm_trail, defect_biae) && !tim.has(sm_trail, defect_bdi), "sm dBIAE up, dBDI run at 4");
    Trace received = trace_text("OTHER", "", "");
    tim.monitor.tti_accepted(sm_trail, received);
    tim.monitor.tim_ctrl_written(sm_trail, 0x11);
    check.expect(tim.has(sm_trail, defect_tim) && tim.has(sm_trail, defect_tsf), "sm dTIM with action is sm tsf");
    check.expect(tim.has(tcm_trail(5), defect_tsf), "sm tsf is tcm5 tsf");
    tim.frames(6);
    int held = 0;
    for (int t = 0; t < trail_count; ++t)
        held += tim.has(t, defect_bdi) || tim.has(t, defect_biae) || tim.monitor.trail[t].bdi.run != 0;
    check.expect(held == 0, std::to_string(held) + " trails with bdi or biae under tsf");

    // action off ends tsf, and the full runs are needed again
    // a filter that kept its run under tsf would rise on the first frame
    tim.monitor.tim_ctrl_written(sm_trail, 0x01);
    check.expect(!tim.has(sm_trail, defect_tsf), "action off ends tsf");
    check.expect(tim.frames_until(sm_trail, defect_biae, true) == (bad ? 1 : biae_frames), "dBIAE 3 frames after tsf");
    check.expect(tim.has(pm_trail, defect_bdi) == false && tim.frames_until(pm_trail, defect_bdi, true) == 2,
                 "pm dBDI 5 frames after tsf");

    // a loss of signal between frames clears them at once
    tim.monitor.alarms(true, false, false);
    check.expect(tim.monitor.bdi_bits() == 0 && !tim.has(sm_trail, defect_biae), "los clears dBDI and dBIAE");
    tim.monitor.alarms(false, false, false);
    check.expect(tim.frames_until(pm_trail, defect_bdi, true) == bdi_frames, "the full run after los");
}

void test_defect_primitives(Checker& check, bool bad)
{
    // sm iae suppresses sm errored blocks alone, tcm2 stat 010 suppresses tcm2 alone
    DefectFeed feed;
    feed.frame.errored.fill(true);
    feed.status(sm_trail, 0x04);
    feed.status(tcm_trail(2), stat_iae);
    feed.frames(1);
    check.expect(feed.last.near_end == std::array<bool, trail_count>({true, true, true, true, true, true, true, true}),
                 "every trail errored before any dIAE");
    feed.frames(4);
    std::array<bool, trail_count> expected = {false, true, true, false, true, true, true, true};
    if (bad)
        expected[pm_trail] = false;
    check.expect(feed.last.near_end == expected, "sm and tcm2 suppressed, pm counts under sm dIAE");

    // a level not selected for the frame counts nothing
    feed.monitor.step(feed.frame, 0x3e);
    FramePrimitives unselected = feed.monitor.step(feed.frame, 0x3e);
    check.expect(!unselected.near_end[tcm_trail(1)] && unselected.near_end[tcm_trail(3)], "frame select of tcm1");

    // bei 1 to 8 counts a far-end block, 0x66 under dOCI does not
    DefectFeed far;
    far.status(pm_trail, 0x81);
    far.status(tcm_trail(3), 0x91);
    far.status(sm_trail, 0x10);
    far.frames(1);
    check.expect(far.last.far_end[pm_trail] && far.last.far_end[sm_trail] && !far.last.far_end[tcm_trail(3)],
                 "bei 8 and 1 count, 9 does not");
    for (int t = pm_trail; t < trail_count; ++t)
        far.status(t, 0x66);
    std::vector<int> counted;
    for (int f = 0; f < 6; ++f) {
        far.frames(1);
        counted.push_back(far.last.far_end[pm_trail] + far.last.far_end[tcm_trail(6)]);
    }
    check.expect(counted == std::vector<int>({2, 2, 0, 0, 0, 0}), "0x66 counted until dOCI on the third frame");
    check.expect(!far.has(pm_trail, defect_bdi) && far.monitor.bdi_bits() == 0, "0x66 raises no dBDI");

    // a level that stops being monitored is reset at once
    far.monitor.select(0x1f);
    check.expect(far.monitor.defects(tcm_trail(6)) == 0x00010000u && far.monitor.tsf_bits() == 0x7e,
                 "tcm6 reads 001 and nothing else");
    far.monitor.select(0x3f);
    check.expect(far.monitor.defects(tcm_trail(6)) == (defect_monitored | 0x00010000u) &&
                     far.monitor.trail[tcm_trail(6)].stat_run == 0,
                 "tcm6 starts again from reset");
}

void test_defect_tim(Checker& check, bool bad)
{
    Trace expected = trace_text("SOURCE-A", "SINK-B", "operator one");
    Trace dapi_wrong = expected;
    dapi_wrong[20] ^= 1;
    Trace operator_wrong = expected;
    operator_wrong[40] ^= 1;
    Trace ones;
    ones.fill(0xff);

    DefectMonitor monitor;
    for (int w = 0; w < 16; ++w)
        monitor.write(exp_tti_address + 16 * pm_trail + w, static_cast<std::uint32_t>(expected[4 * w]) << 24 |
                                                               expected[4 * w + 1] << 16 | expected[4 * w + 2] << 8 |
                                                               expected[4 * w + 3]);
    check.expect(monitor.expected[pm_trail] == expected && monitor.read(exp_tti_address + 16 + 5) ==
                                                               (static_cast<std::uint32_t>(expected[20]) << 24 |
                                                                expected[21] << 16 | expected[22] << 8 | expected[23]),
                 "EXP_TTI in the byte order of TTI_SM");

    // a mode write before the first acceptance does not evaluate
    monitor.tim_ctrl_written(pm_trail, 0x02);
    monitor.tti_accepted(pm_trail, dapi_wrong);
    check.expect((monitor.defects(pm_trail) & defect_tim) != 0, "dapi mismatch with mode dapi");
    monitor.tim_ctrl_written(pm_trail, 0x01);
    check.expect((monitor.defects(pm_trail) & defect_tim) == 0, "a mode write evaluates, sapi matches");
    monitor.tim_ctrl_written(pm_trail, 0x13);
    check.expect(monitor.defects(pm_trail) == (defect_monitored | defect_tim | defect_tsf | 0x00010000u),
                 "sapi and dapi, action on: dTIM and tsf");
    monitor.tti_accepted(pm_trail, operator_wrong);
    check.expect((monitor.defects(pm_trail) & defect_tim) == 0, "operator bytes are not compared");
    monitor.tti_accepted(pm_trail, dapi_wrong);
    monitor.tim_ctrl_written(pm_trail, 0x10);
    check.expect(monitor.defects(pm_trail) == (defect_monitored | 0x00010000u), "mode off clears dTIM");
    monitor.tim_ctrl_written(pm_trail, 0x13);

    // dTIM held through ais, an acceptance of the all-ones trace, and the wait after it
    TrailFrame frame;
    for (int t = pm_trail; t < trail_count; ++t)
        frame.status[t] = 0xff;
    std::vector<std::uint32_t> tim_states;
    auto step = [&](int frames) {
        for (int f = 0; f < frames; ++f)
            monitor.step(frame, 0);
        tim_states.push_back(monitor.defects(pm_trail) & (defect_tim | defect_ais));
    };
    step(3);
    monitor.tti_accepted(pm_trail, ones);
    step(1);
    monitor.tti_accepted(pm_trail, ones);
    frame.status[pm_trail] = stat_normal;
    step(3);
    monitor.tim_ctrl_written(pm_trail, 0x13);
    step(1);
    if (bad)
        monitor.trail[pm_trail].tim_wait = false;
    monitor.tim_ctrl_written(pm_trail, 0x13);
    step(1);
    monitor.tti_accepted(pm_trail, expected);
    step(1);
    monitor.tti_accepted(pm_trail, dapi_wrong);
    step(1);
    check.expect(tim_states == std::vector<std::uint32_t>({defect_ais, defect_ais, 0, 0, 0, 0, defect_tim}),
                 "dTIM held under dAIS, 0 in the wait, evaluated at the first acceptance after");
    check.expect((monitor.latch(pm_trail) & defect_tim) != 0 && (monitor.latch(pm_trail) & defect_ais) != 0,
                 "latched");
    monitor.clear_latch(pm_trail, defect_latch_bits);
    check.expect(monitor.latch(pm_trail) == (defect_tim | defect_tsf), "a clear leaves the present defects set");
}

void test_defect_deg(Checker& check, bool bad)
{
    DefectMonitor monitor;
    monitor.select(0x01);
    check.expect(monitor.read(deg_ctrl_address) == deg_ctrl_reset, "DEG_CTRL reset value");
    monitor.write(deg_ctrl_address + pm_trail, 0x00030005);
    monitor.write(deg_ctrl_address + pm_trail, 0x00000009);
    check.expect(monitor.deg_ctrl(pm_trail) == 0x00030005, "a write with DEGM 0 is ignored");
    monitor.write(deg_ctrl_address + tcm_trail(1), 0x00020001);

    // bad, bad, defect second, bad raises; good, unmonitored, good, good clears
    struct Second {
        std::uint32_t blocks;
        bool defect;
        bool monitored;
    };
    std::vector<Second> seconds = {
        {5, false, true}, {7, false, true}, {9, true, true}, {bad ? 2u : 5u, false, true}, {4, false, true},
        {9, false, false}, {0, false, true}, {4, false, true}, {4, false, true},
    };
    std::vector<int> states;
    for (const Second& second : seconds) {
        PmRecord record;
        record.monitored = 0xff;
        record.near_blocks[pm_trail] = second.blocks;
        record.near_defect = static_cast<std::uint8_t>(second.defect << pm_trail);
        if (!second.monitored)
            record.monitored = static_cast<std::uint8_t>(~(1u << pm_trail));
        monitor.close(record);
        states.push_back((monitor.defects(pm_trail) & defect_deg) != 0);
    }
    check.expect(states == std::vector<int>({0, 0, 0, 1, 1, 1, 1, 0, 0}),
                 "raised on the third bad, cleared on the third good, neutral seconds skipped");
    check.expect((monitor.latch(pm_trail) & defect_deg) != 0 && (monitor.defects(pm_trail) & defect_tsf) == 0,
                 "dDEG latched and no tsf");

    // threshold 0 disables and resets the runs, a level not monitored at the close too
    PmRecord errored;
    errored.monitored = 0xff;
    errored.near_blocks.fill(100);
    monitor.close(errored);
    monitor.close(errored);
    check.expect(monitor.trail[tcm_trail(1)].deg && monitor.trail[pm_trail].bad_run == 2, "tcm1 dDEG after 2");
    monitor.write(deg_ctrl_address + pm_trail, 0x00030000);
    monitor.select(0x00);
    monitor.close(errored);
    check.expect(monitor.trail[pm_trail].bad_run == 0 && !monitor.trail[tcm_trail(1)].deg &&
                     monitor.defects(tcm_trail(1)) == 0x00010000u,
                 "threshold 0 and an unmonitored level reset");

    // a DEG_CTRL write keeps the runs
    monitor.write(deg_ctrl_address + pm_trail, 0x00030001);
    monitor.close(errored);
    monitor.close(errored);
    monitor.write(deg_ctrl_address + pm_trail, 0x00040001);
    monitor.close(errored);
    check.expect(!monitor.trail[pm_trail].deg && monitor.trail[pm_trail].bad_run == 3, "DEGM 4 after 3 bad");
    monitor.close(errored);
    check.expect(monitor.trail[pm_trail].deg, "raised on the fourth");
}

void test_lom_filter(Checker& check, bool bad)
{
    std::uint32_t limit = bad ? lom_clocks - 1 : lom_clocks;
    LomFilter filter;
    filter.advance(false, limit - 1);
    check.expect(!filter.lom(), "no dLOM after 179,999 clocks");
    filter.clock(true);
    filter.advance(false, limit - 1);
    check.expect(!filter.lom(), "a locked clock restarts the count");
    check.expect(filter.clock(false), "dLOM on the 180,000th clock");
    filter.advance(true, lom_clocks - 1);
    filter.advance(false, 10);
    filter.advance(true, lom_clocks - 1);
    check.expect(filter.lom(), "kept while the lock run is broken");
    filter.clock(true);
    check.expect(!filter.lom(), "cleared after 180,000 locked clocks");

    LomFilter stepped(5);
    std::vector<int> states;
    for (int i = 0; i < 12; ++i)
        states.push_back(stepped.clock(i >= 5));
    check.expect(states == std::vector<int>({0, 0, 0, 0, 1, 1, 1, 1, 1, 0, 0, 0}), "clock by clock with 5");
}

void test_pm_accumulation(Checker& check, bool bad)
{
    // a looped run with random errors, pm masks and a bei count on the pm status byte
    TxGenerator tx;
    tx.config.use_template = true;
    for (int m = 0; m < 256; ++m) {
        tx.overhead_template[m][template_byte(pm_status_row, pm_status_column)] = m % 3 ? 0x31 : 0x01;
        tx.overhead_template[m][template_byte(sm_status_row, sm_status_column)] = 0xb0;
    }
    tx.config.pm_bip_mask = 0x01;
    tx.config.bip_counted = true;
    tx.start_bip_run(4);
    InjectConfig inject;
    inject.random_enable = true;
    inject.random_threshold = 1u << 17;
    inject.random_seed = 8;
    tx.injector.arm(inject);

    TrailMonitor trails;
    BipMonitor bip_monitor;
    AnalyzerCounters counters;
    const int frames = 12;
    for (int f = 0; f < frames; ++f) {
        RxFrame received = rx_decode(tx.next().scrambled);
        BipCheck bip = bip_monitor.push(received.corrected);
        counters.count(received, bip);
        for (int row = 1; row <= frame_rows; ++row)
            trails.row_report(received, row);
        trails.frame_end(trail_frame(received.corrected, bip), 0);
    }
    PmRecord record = trails.close(0x1234, false);

    std::uint64_t codewords = 0;
    for (int count = 1; count <= rs_t; ++count)
        codewords += counters.total.by_count[count];
    std::uint64_t bits = counters.total.ones + (bad ? 0 : counters.total.zeros);
    check.expect(record.frames == frames && record.corrected_symbols == counters.total.corrected_symbols,
                 "frames and corrected symbols as the analyzer counts them");
    check.expect(record.corrected_bits == bits, "corrected bits are the ones and zeros");
    check.expect(record.corrected_codewords == codewords && codewords > 20, "corrected codewords");
    check.expect(record.uncorrectable_codewords == counters.total.uncorrectable, "uncorrectable codewords");
    check.expect(record.near_blocks[pm_trail] == 2 && record.near_blocks[sm_trail] == 0,
                 "frames 2 and 3 of the 4 masked pm frames, 0 and 1 not compared");
    check.expect(record.far_blocks[pm_trail] == 8 && record.far_blocks[sm_trail] == 0, "bei 3 in 8 frames, biae not");
    check.expect((trails.defect.defects(sm_trail) & defect_biae) != 0, "sm biae present");

    std::array<std::uint32_t, pm_record_words> words = record.words();
    check.expect(words[0] == 0 && words[1] == 0x1234 && words[2] == frames && words[7] == 0x030000 &&
                     words[8 + pm_trail] == (8u << 16 | 2u),
                 "record words 0, 1, 2, 7 and 9");
    check.expect(PmRecord::from_words(words).words() == words, "words read back into the same record");
    check.expect(trails.read(pm_record_address + 9) == words[9] && trails.read(pm_seconds_address) == 1,
                 "ring slot 0 and PM_SECONDS");

    PmRecord next = trails.close(0x5678, true);
    check.expect(next.interval == 1 && next.frames == 0 && next.words()[2] == 1u << 16, "host-closed empty interval");
    check.expect(trails.read(pm_record_address + 16 + 1) == 0x5678, "ring slot 1");
}

void test_pm_saturation(Checker& check, bool bad)
{
    PmMonitor pm;
    pm.reset();
    FramePrimitives all;
    all.near_end.fill(true);
    all.far_end.fill(true);
    for (int f = 0; f < 70000; ++f)
        pm.frame_end(all);
    std::array<CodewordReport, word_bytes> row{};
    for (auto& report : row) {
        report.corrected = 8;
        report.ones = 40;
        report.zeros = 24;
    }
    for (int r = 0; r < 300000; ++r)
        pm.row_report(row.data());
    row.fill(CodewordReport{});
    row[3].uncorrectable = true;
    for (int r = 0; r < 4200000; ++r)
        pm.row_report(&row[3], 1);
    PmRecord record = pm.close(0, false);

    std::uint32_t frames_limit = bad ? 70000u & 0xffff : 0xffffu;
    check.expect(record.frames == frames_limit && record.near_blocks[5] == 0xffff && record.far_blocks[0] == 0xffff,
                 "frames and blocks stop at 65,535");
    check.expect(record.corrected_symbols == (1u << 25) - 1 && record.corrected_bits == (1u << 28) - 1,
                 "symbols and bits stop at their widths");
    check.expect(record.corrected_codewords == (1u << 22) - 1 && record.uncorrectable_codewords == (1u << 22) - 1,
                 "codewords stop at 22 bits");
    check.expect(record.words()[8] == 0xffffffffu, "both blocks fields of a word saturated");
}

void test_pm_defect_seconds(Checker& check, bool bad)
{
    // tcm1 and tcm3 selected after the first interval opened
    TrailMonitor trails;
    trails.reset();
    trails.select(0x05);
    PmRecord opening = trails.close(0, false);
    TrailFrame frame;
    for (int t = pm_trail; t < trail_count; ++t)
        frame.status[t] = stat_normal;
    auto frames = [&](int count) {
        for (int f = 0; f < count; ++f)
            trails.frame_end(frame, 0x05);
    };

    // interval 1: pm ais from frame 10, tcm3 deselected for a while
    frames(10);
    frame.status[pm_trail] = 0xff;
    frames(5);
    trails.select(0x01);
    frames(2);
    trails.select(0x05);
    PmRecord first = trails.close(100, false);

    // interval 2: the signal ends, pm bdi follows
    frame.status[pm_trail] = 0x09;
    frames(10);
    PmRecord second = trails.close(200, false);

    // interval 3: bdi stays, pm has no tsf
    frames(3);
    PmRecord third = trails.close(300, false);

    check.expect(opening.monitored == 0x03, "interval 0: sm and pm alone monitored throughout");
    check.expect(first.near_defect == 1u << pm_trail && first.far_defect == 0, "interval 1: pm tsf, no far-end second");
    check.expect(first.monitored == (bad ? 0x17 : 0x07), "interval 1: tcm3 not monitored throughout");
    check.expect(second.near_defect == 1u << pm_trail && second.far_defect == 1u << pm_trail,
                 "interval 2: tsf present at the close counts again, then bdi");
    check.expect(second.monitored == 0x17, "interval 2: tcm1 and tcm3 monitored throughout");
    check.expect(third.near_defect == 0 && third.far_defect == 1u << pm_trail, "interval 3: far-end second alone");
    check.expect(first.far_blocks[pm_trail] == 0 && first.frames == 17, "no far-end block under dAIS");
}

void test_pm_timer(Checker& check, bool bad)
{
    // host close in each clock of a record write, and in the clock after it
    std::vector<int> outcome;
    for (int offset = 1; offset <= pm_write_clocks + 1; ++offset) {
        PmTimer timer(1024);
        std::vector<std::uint64_t> closes;
        std::vector<std::uint64_t> counted;
        std::uint32_t seconds = 0;
        for (std::uint64_t c = 0; c < 3000; ++c) {
            bool host = c == 1024 + static_cast<std::uint64_t>(offset) || (offset == 5 && c == 1024 + 9);
            PmCloseStep step = timer.clock(host);
            if (step.close)
                closes.push_back(c);
            if (timer.seconds() != seconds)
                counted.push_back(c);
            seconds = timer.seconds();
        }
        std::uint64_t taken = offset <= pm_write_clocks ? 1024 + 17 : 1024 + static_cast<std::uint64_t>(offset);
        if (bad && offset == 3)
            taken = 1024 + 3;
        bool good = closes == std::vector<std::uint64_t>({1024, taken, taken + 1024}) &&
                    counted == std::vector<std::uint64_t>({1024 + 16, taken + 16, taken + 1024 + 16});
        outcome.push_back(good);
        check.expect(good, "host close at c + " + std::to_string(offset) + " taken at " +
                               (closes.size() > 1 ? std::to_string(closes[1]) : std::string("none")));
    }

    // PM_PERIOD applies from the next close, writes outside the range are ignored
    PmTimer timer(2000);
    std::vector<std::uint64_t> closes;
    for (std::uint64_t c = 0; c < 9000; ++c) {
        if (c == 500) {
            timer.write_period(1023);
            timer.write_period(pm_period_max + 1);
            check.expect(timer.period() == 2000, "1,023 and 66,845,701 ignored");
            timer.write_period(1500);
        }
        if (c == 4000) {
            timer.write_period(0x04000000 | 1024);
            check.expect(timer.period() == 1500, "a write with bits above 25 set is outside the range");
            timer.write_period(1024);
        }
        if (timer.clock(c == 6000).close)
            closes.push_back(c);
    }
    check.expect(closes == std::vector<std::uint64_t>({2000, 3500, 5000, 6000, 7024, 8048}),
                 "2,000 then 1,500, then 1,024 after a host close");
    timer.write_period(pm_period_max);
    check.expect(timer.period() == pm_period_max, "66,845,700 accepted");

    // the prototype period
    PmTimer second;
    std::vector<std::uint64_t> full;
    for (std::uint64_t c = 0; c <= 2 * static_cast<std::uint64_t>(pm_period_reset); ++c)
        if (second.clock().close)
            full.push_back(c);
    check.expect(full == std::vector<std::uint64_t>({pm_period_reset, 2ull * pm_period_reset}),
                 "closes at 60,000,000 and 120,000,000");
}

void test_pm_read_rule(Checker& check, bool bad)
{
    struct Case {
        std::uint32_t last, n1, n2;
        std::uint32_t first, count, intact, lost;
    };
    std::vector<Case> cases = {
        {10, 15, 15, 10, 5, 5, 0},
        {0, 100, 100, 36, 64, 63, 37},
        {90, 100, 160, 90, 10, 3, 7},
        {0xfffffffe, 3, 3, 0xfffffffe, 5, 5, 0},
        {20, 20, 30, 20, 0, 0, 0},
    };
    for (const Case& c : cases) {
        PmReadOutcome got = pm_read_outcome(c.last, c.n1, c.n2);
        std::string name = "last " + std::to_string(c.last) + " n1 " + std::to_string(c.n1) + " n2 " + std::to_string(c.n2);
        check.expect(got.first == c.first && got.count == c.count && got.intact == c.intact && got.lost == c.lost,
                     name + ": read " + std::to_string(got.count) + " from " + std::to_string(got.first) + ", " +
                         std::to_string(got.intact) + " intact, " + std::to_string(got.lost) + " lost");
    }

    // a host reading one word every 50 clocks against 1,024-clock intervals, with the
    // record write and PM_SECONDS timing of the core; a read sees what was written before its clock
    PmTimer timer(1024);
    std::array<std::uint32_t, pm_record_words * pm_ring_records> ring{};
    auto word_of = [](std::uint32_t record, int w) { return record * 131u + static_cast<std::uint32_t>(w); };
    std::uint32_t closes = 0;
    std::uint32_t writing = 0;
    int write_word = pm_write_clocks;
    std::uint32_t last = 0;
    int torn_accepted = 0;
    int torn = 0;
    int intact_seen = 0;
    int lost_seen = 0;
    std::uint64_t clock = 0;
    auto run = [&](int clocks) {
        for (int i = 0; i < clocks; ++i, ++clock) {
            if (write_word < pm_write_clocks) {
                ring[(writing % pm_ring_records) * pm_record_words + write_word] = word_of(writing, write_word);
                ++write_word;
            }
            if (timer.clock().close) {
                writing = closes++;
                write_word = 0;
            }
        }
    };
    for (int pass = 0; pass < 40; ++pass) {
        run(static_cast<int>(clock % 977) + (pass % 7 == 6 ? 70000 : 2000 * (pass % 5)));
        std::uint32_t n1 = timer.seconds();
        run(1);
        PmReadOutcome plan = pm_read_outcome(last, n1, n1);
        std::vector<bool> whole;
        for (std::uint32_t k = plan.first; k != n1; ++k) {
            bool same = true;
            for (int w = 0; w < pm_record_words; ++w) {
                same = same && ring[(k % pm_ring_records) * pm_record_words + w] == word_of(k, w);
                run(50);
            }
            whole.push_back(same);
        }
        std::uint32_t n2 = timer.seconds();
        run(1);
        PmReadOutcome outcome = pm_read_outcome(last, n1, n2);
        for (std::uint32_t i = 0; i < whole.size(); ++i) {
            bool intact = bad || pm_record_intact(plan.first + i, n2);
            torn_accepted += intact && !whole[i];
            torn += !whole[i];
            intact_seen += intact;
        }
        lost_seen += outcome.lost;
        check.expect(outcome.intact + outcome.lost == n1 - last, "every record intact or lost");
        last = n1;
    }
    if (check.verbose)
        std::printf("    %d records intact, %d lost, %d read torn\n", intact_seen, lost_seen, torn);
    check.expect(torn > 0, "some records torn by the writes");
    check.expect(torn_accepted == 0, std::to_string(torn_accepted) + " torn records taken as intact");
    check.expect(intact_seen > 500 && lost_seen > 100, "the run reads and loses records, " + std::to_string(intact_seen) +
                                                           " intact, " + std::to_string(lost_seen) + " lost");
}

// Frames leave each side every period clocks. Side 0 alone receives its own
// frames, as through a loop cable; with far_end set the sides receive each
// other's. A frame's dm bits are taken at its word 255.
struct DelayLoop {
    struct Side {
        DelayMonitor dm;
        std::uint64_t period = 1088;
        std::uint64_t offset = 0;
        std::uint64_t sent = 0;
        bool maintenance = false;
        u8 template_byte = 0;
        std::vector<u8> bytes;
    };

    std::array<Side, 2> side;
    bool far_end = false;
    std::uint64_t line = 5000;
    std::uint64_t decide = 1400;
    std::uint64_t now = 0;
    std::vector<std::uint64_t> line_breaks;
    std::function<void(int, std::uint64_t, MeasureFrame&)> on_line;
    std::multimap<std::uint64_t, std::function<void()>> events;

    DelayMonitor& near() { return monitor(0); }
    DelayMonitor& far() { return monitor(1); }

    // the state in clock now
    DelayMonitor& monitor(int s)
    {
        side[s].dm.advance(now);
        return side[s].dm;
    }
    std::uint64_t frame_at(int s, std::uint64_t k) const { return side[s].offset + k * side[s].period; }

    void send(int s)
    {
        std::uint64_t k = side[s].sent++;
        std::uint64_t at = frame_at(s, k);
        side[s].dm.tx_frame(at, side[s].maintenance);
        events.emplace(at + 255, [this, s, k, at] {
            Side& from = side[s];
            from.dm.advance(at + 255);
            MeasureFrame frame;
            frame.in_frame = true;
            frame.mfas = static_cast<u8>(k);
            frame.stamp = at + line;
            frame.dm_byte = from.maintenance ? 0xff : from.dm.sent_byte(from.template_byte);
            from.bytes.push_back(frame.dm_byte);
            for (int t = pm_trail; t < trail_count; ++t)
                frame.status[t] = from.maintenance ? 0xff : stat_normal;
            if (on_line)
                on_line(s, k, frame);
            int to = far_end ? s ^ 1 : 0;
            std::uint64_t decision = frame.stamp + decide;
            events.emplace(decision, [this, to, decision, frame] { side[to].dm.rx_frame(decision, frame); });
        });
    }

    void run_until(std::uint64_t end)
    {
        for (;;) {
            int next = -1;
            std::uint64_t next_at = end;
            for (int s = 0; s < (far_end ? 2 : 1); ++s)
                if (frame_at(s, side[s].sent) < next_at) {
                    next = s;
                    next_at = frame_at(s, side[s].sent);
                }
            for (std::uint64_t at : line_breaks)
                if (at >= now && at < next_at && (events.empty() || at < events.begin()->first)) {
                    next = 2;
                    next_at = at;
                }
            if (!events.empty() && events.begin()->first < next_at) {
                auto first = events.begin();
                now = first->first;
                std::function<void()> run = std::move(first->second);
                events.erase(first);
                run();
                continue;
            }
            if (next < 0)
                break;
            now = next_at;
            if (next == 2) {
                near().line_break(now);
                line_breaks.erase(std::find(line_breaks.begin(), line_breaks.end(), now));
            } else {
                send(next);
            }
        }
        now = end;
    }

    void run_frames(double frames) { run_until(now + static_cast<std::uint64_t>(frames * 1088)); }
    // a request in clock now, seen from the next clock
    void start(int trail, int s = 0)
    {
        side[s].dm.start(now, 0x100 | static_cast<std::uint32_t>(trail));
        run_until(now + 1);
    }

    void mode(std::uint32_t value, int s = 0) { side[s].dm.write_mode(now, value); }
    void timeout(std::uint32_t value) { side[0].dm.write_timeout(now, value); }

    // the frame of side 0 that a start now inverts, the first to leave in a later clock
    std::uint64_t stamped_frame() const { return (now - side[0].offset) / side[0].period + 1; }
};

std::uint32_t dm_mode_bits(int trail, int mode) { return static_cast<std::uint32_t>(mode) << (2 * trail); }

std::uint32_t dm_outcome(const DelayMonitor& dm) { return dm.status() & (dm_result_bits | dm_running); }

void test_dm_loop_measure(Checker& check, bool bad)
{
    struct Case {
        int trail;
        std::uint64_t line;
        double start_at;
    };
    std::vector<Case> cases = {{pm_trail, 5000, 10.3}, {tcm_trail(3), 20011, 25.9}, {tcm_trail(6), 300, 10.0},
                               {tcm_trail(1), 1088 * 40 + 7, 50.5}};
    for (const Case& c : cases) {
        std::string name = "trail " + std::to_string(c.trail) + ", line " + std::to_string(c.line);
        DelayLoop loop;
        loop.line = c.line;
        loop.mode(dm_mode_bits(c.trail, dm_mode_originator));
        loop.run_frames(c.start_at);
        check.expect(loop.near().loop_closed(c.trail), name + ": loop closed before the start");
        check.expect(((loop.near().bits() >> (c.trail + 16)) & 1) == 1, name + ": DM_BITS loop closed");

        std::uint64_t stamp = loop.stamped_frame() * 1088;
        loop.start(c.trail);
        check.expect(dm_outcome(loop.near()) == dm_running, name + ": running after the start");
        loop.run_frames(c.line / 1088.0 + 6);
        std::uint32_t frames = static_cast<std::uint32_t>((c.line - 1) / 1088 + 1);
        std::uint32_t want = static_cast<std::uint32_t>(bad ? c.line + 1 : c.line);
        check.expect(dm_outcome(loop.near()) == dm_valid, name + ": valid result");
        check.expect(loop.near().delay() == want,
                     name + ": DM_DELAY " + std::to_string(loop.near().delay()) + ", line " + std::to_string(want));
        check.expect(loop.near().frames() == frames, name + ": DM_FRAMES " + std::to_string(loop.near().frames()) +
                                                         ", expected " + std::to_string(frames));
        check.expect(((loop.near().status() >> 8) & 7) == static_cast<std::uint32_t>(c.trail) &&
                         loop.near().status() >> 16 == 1,
                     name + ": trail and start count");
        check.expect(((loop.side[0].bytes[stamp / 1088] >> dm_bit(c.trail)) & 1) == 1 &&
                         ((loop.side[0].bytes[stamp / 1088 - 1] >> dm_bit(c.trail)) & 1) == 0,
                     name + ": the inversion goes with the first frame after the start");

        // the bit goes back to 0 with a second measurement
        loop.run_frames(4);
        loop.start(c.trail);
        loop.run_frames(c.line / 1088.0 + 6);
        check.expect(dm_outcome(loop.near()) == dm_valid && loop.near().delay() == c.line &&
                         loop.near().status() >> 16 == 2,
                     name + ": second measurement");
        check.expect(((loop.near().value_bits() >> (c.trail - 1)) & 1) == 0, name + ": sent bit back to 0");
    }
}

// a far end that does not loop and sends 0
void test_dm_loop_open(Checker& check, bool bad)
{
    DelayLoop loop;
    loop.on_line = [](int, std::uint64_t, MeasureFrame& frame) { frame.dm_byte = 0; };
    loop.mode(dm_mode_bits(pm_trail, dm_mode_originator));
    loop.timeout(20);
    loop.run_frames(10.5);
    loop.start(pm_trail);
    check.expect(dm_outcome(loop.near()) == dm_running, "first start accepted, the far end sends the bit sent");
    loop.run_frames(25);
    check.expect(dm_outcome(loop.near()) == dm_timed_out, "first start times out");
    check.expect(!loop.near().loop_closed(pm_trail), "loop open after the inversion");

    for (int attempt = 1; attempt <= 2; ++attempt) {
        loop.run_frames(3);
        loop.start(pm_trail);
        std::uint32_t want = bad && attempt == 2 ? dm_running : dm_loop_open;
        check.expect(dm_outcome(loop.near()) == want, "start " + std::to_string(attempt + 1) + " refused, loop open");
        loop.run_frames(10);
        check.expect(dm_outcome(loop.near()) == dm_loop_open && loop.near().delay() == 0,
                     "no result after a refusal");
    }
    check.expect(loop.near().status() >> 16 == 1, "one start accepted");
}

// a start while an earlier inversion returns, and a start while one runs
void test_dm_inversion_returning(Checker& check, bool bad)
{
    DelayLoop loop;
    loop.line = 1088 * 40 + 77;
    loop.mode(dm_mode_bits(pm_trail, dm_mode_originator));
    loop.timeout(10);
    loop.run_frames(45.2);
    loop.start(pm_trail);
    loop.run_frames(2);
    loop.start(pm_trail);
    check.expect(dm_outcome(loop.near()) == (dm_running | dm_busy), "a start while one runs is refused as busy");
    check.expect(loop.near().status() >> 16 == 1 && ((loop.near().status() >> 8) & 7) == pm_trail,
                 "busy refusal leaves the running measurement");
    loop.run_frames(10);
    check.expect(dm_outcome(loop.near()) == (dm_timed_out | dm_busy),
                 "timed out before the return, the busy refusal kept until the next request");

    loop.run_frames(bad ? 35 : 20);
    loop.start(pm_trail);
    check.expect(dm_outcome(loop.near()) == dm_loop_open, "a start while the inversion returns is refused");
    loop.run_frames(25);
    check.expect(loop.near().loop_closed(pm_trail), "loop closed once the inversion is back");
    loop.timeout(100);
    loop.run_frames(1);
    loop.start(pm_trail);
    loop.run_frames(45);
    check.expect(dm_outcome(loop.near()) == dm_valid && loop.near().delay() == loop.line,
                 "the next start measures the line, " + std::to_string(loop.near().delay()));
}

void test_dm_invalid(Checker& check, bool bad)
{
    struct Case {
        std::string name;
        int offset;
        std::function<void(MeasureFrame&)> effect;
        std::uint32_t outcome;
    };
    auto pm_bit = [](MeasureFrame& frame) { frame.status[pm_trail] |= 0x08; };
    std::vector<Case> cases = {
        {"clean", 0, nullptr, dm_valid},
        {"out of frame after the stamp", -2, [](MeasureFrame& frame) { frame.in_frame = false; }, dm_invalid},
        {"pm tsf after the stamp", -1, [](MeasureFrame& frame) { frame.defects[pm_trail] = defect_tsf; }, dm_invalid},
        {"pm ais after the stamp", -3, [](MeasureFrame& frame) { frame.status[pm_trail] = 0xff; }, dm_invalid},
        {"pm bdi after the stamp", -4, pm_bit, dm_invalid},
        {"pm bdi on the returning frame", 0, pm_bit, dm_invalid},
        {"pm bdi on the third returning frame", 2, pm_bit, dm_invalid},
        {"tcm1 tsf and ltc at another trail", -1,
         [](MeasureFrame& frame) {
             frame.defects[tcm_trail(1)] = defect_tsf;
             frame.status[tcm_trail(2)] = 0;
         },
         dm_valid},
        {"out of frame before the stamp", -6, [](MeasureFrame& frame) { frame.in_frame = false; }, dm_valid},
    };
    for (size_t i = 0; i < cases.size(); ++i) {
        const Case& c = cases[i];
        DelayLoop loop;
        loop.mode(dm_mode_bits(pm_trail, dm_mode_originator));
        std::uint64_t target = static_cast<std::uint64_t>(11 + c.offset);
        if (c.effect)
            loop.on_line = [&](int, std::uint64_t k, MeasureFrame& frame) {
                if (k == target)
                    c.effect(frame);
            };
        loop.run_frames(10.5);
        check.expect(loop.stamped_frame() == 11, c.name + ": the start inverts frame 11");
        loop.start(pm_trail);
        loop.run_frames(10);
        std::uint32_t want = bad && i == 3 ? dm_valid : c.outcome;
        check.expect(dm_outcome(loop.near()) == want, c.name + ": status " + std::to_string(loop.near().status()));
        if (c.outcome == dm_valid)
            check.expect(loop.near().delay() == loop.line, c.name + ": delay");
        else
            check.expect(loop.near().delay() == 0, c.name + ": no result");
    }

    // transmit line reset, before and during a measurement
    for (int during = 0; during < 2; ++during) {
        DelayLoop loop;
        loop.mode(dm_mode_bits(tcm_trail(2), dm_mode_originator));
        loop.line_breaks = {3000};
        loop.run_frames(10.5);
        loop.start(tcm_trail(2));
        if (during)
            loop.line_breaks = {loop.now + 2000};
        loop.run_frames(10);
        check.expect(dm_outcome(loop.near()) == (during ? dm_invalid : dm_valid),
                     during ? "line break during a measurement ends it invalid" : "line break before the start");
    }
}

void test_dm_maintenance_and_refusals(Checker& check, bool bad)
{
    DelayLoop loop;
    loop.mode(dm_mode_bits(pm_trail, dm_mode_originator) | dm_mode_bits(tcm_trail(1), 3) |
              dm_mode_bits(tcm_trail(2), dm_mode_responder) | 3);
    loop.run_frames(10.5);
    check.expect(loop.near().read(dm_mode_address) == (0x04u | 0x30 | 0x80), "DM_MODE reads 3 back, bits 1:0 read 0");
    check.expect(loop.near().override_bits() == 0x05, "mode 3 acts as template");

    struct Refusal {
        int trail;
        const char* name;
    };
    for (Refusal r : {Refusal{0, "trail 0"}, Refusal{tcm_trail(1), "mode 3"}, Refusal{tcm_trail(2), "responder"},
                      Refusal{tcm_trail(4), "template"}}) {
        loop.start(r.trail);
        check.expect(dm_outcome(loop.near()) == dm_refused, std::string(r.name) + ": refused");
    }

    // a maintenance signal sent refuses, one that starts during a measurement aborts
    loop.side[0].maintenance = true;
    loop.run_frames(2);
    loop.start(pm_trail);
    check.expect(dm_outcome(loop.near()) == dm_refused, "refused while a maintenance signal is sent");
    loop.side[0].maintenance = false;
    loop.run_frames(8);
    loop.start(pm_trail);
    check.expect(dm_outcome(loop.near()) == dm_running, "accepted once the signal ended and the loop closed");
    loop.run_frames(bad ? 10 : 1.5);
    loop.side[0].maintenance = true;
    loop.run_frames(1);
    check.expect(dm_outcome(loop.near()) == dm_aborted, "aborted by a maintenance signal");
    loop.side[0].maintenance = false;
    loop.run_frames(3);
    check.expect(dm_outcome(loop.near()) == dm_aborted, "aborted stays until the next start");
    loop.start(tcm_trail(4));
    check.expect(dm_outcome(loop.near()) == dm_refused, "the next request clears bit 7 and sets its refusal");
}

// clocks chosen by hand: three taken frames, a start at 400, frame F at 500,
// the inverted bit back in frames stamped 600, 700 and 800
struct DelayScript {
    DelayMonitor dm;
    u8 returned = 1 << dm_bit(pm_trail);

    explicit DelayScript(std::uint32_t timeout = 0)
    {
        dm.reset();
        dm.write_mode(10, dm_mode_bits(pm_trail, dm_mode_originator));
        if (timeout)
            dm.write_timeout(20, timeout);
        for (std::uint64_t k = 1; k <= 3; ++k)
            dm.rx_frame(100 * k, frame(100 * k - 50, 0));
        dm.start(400, 0x100 | pm_trail);
        dm.tx_frame(500, false);
    }

    MeasureFrame frame(std::uint64_t stamp, u8 byte) const
    {
        MeasureFrame f;
        f.stamp = stamp;
        f.in_frame = true;
        f.dm_byte = byte;
        f.status[pm_trail] = stat_normal;
        return f;
    }

    // returning frames first to last - 1, decided in clocks 1000, 1100 and 1200
    void back(std::uint64_t first, std::uint64_t last)
    {
        for (std::uint64_t k = first; k < last; ++k)
            dm.rx_frame(1000 + 100 * k, frame(600 + 100 * k, returned));
    }
};

void test_dm_same_clock(Checker& check, bool bad)
{
    {
        DelayScript script;
        script.back(0, 3);
        script.dm.advance(1201);
        check.expect(dm_outcome(script.dm) == dm_valid && script.dm.delay() == 100 && script.dm.frames() == 1,
                     "result in the decision clock of the third frame: delay 100, one frame period");
    }
    {
        DelayScript script;
        script.back(0, 2);
        script.dm.start(1200, 0x100 | pm_trail);
        script.back(2, 3);
        script.dm.advance(1201);
        std::uint32_t want = bad ? (dm_busy | dm_valid) : dm_busy;
        check.expect(dm_outcome(script.dm) == want && script.dm.delay() == 100,
                     "a start in the clock of the ending is refused busy and clears the ending's bit");
    }
    {
        DelayScript script;
        script.back(0, 2);
        script.dm.line_break(1200);
        script.back(2, 3);
        script.dm.advance(1201);
        check.expect(dm_outcome(script.dm) == dm_invalid && script.dm.delay() == 0, "invalid ahead of a result");
    }
    {
        DelayScript script;
        script.back(0, 2);
        script.dm.tx_frame(1200, true);
        script.dm.line_break(1200);
        script.back(2, 3);
        script.dm.advance(1201);
        check.expect(dm_outcome(script.dm) == dm_aborted, "aborted ahead of invalid and result");
    }
    {
        DelayScript script(1);
        script.back(0, 2);
        script.dm.tx_frame(1200, false);
        script.back(2, 3);
        script.dm.advance(1201);
        check.expect(dm_outcome(script.dm) == dm_valid, "result ahead of a time-out");
        DelayScript late(1);
        late.dm.tx_frame(1100, false);
        late.dm.advance(1101);
        check.expect(dm_outcome(late.dm) == dm_timed_out, "time-out of 1 at the first frame after F");
    }
    {
        DelayScript script;
        script.dm.write_timeout(450, 1);
        script.dm.tx_frame(1100, false);
        script.back(0, 3);
        script.dm.advance(1201);
        check.expect(dm_outcome(script.dm) == dm_valid && script.dm.timeout() == 1,
                     "a DM_TIMEOUT write during a measurement waits for the next start");
    }
    {
        DelayScript script;
        script.dm.write_mode(1000, dm_mode_bits(pm_trail, dm_mode_responder));
        script.back(0, 3);
        script.dm.advance(1301);
        check.expect(dm_outcome(script.dm) == dm_invalid, "DM_MODE taking the trail out of originator ends it invalid");
        script.dm.write_mode(1400, dm_mode_bits(pm_trail, dm_mode_originator) | dm_mode_bits(tcm_trail(1), 1));
        script.dm.advance(1401);
        check.expect((script.dm.bits() >> pm_trail & 1) == 1, "the generated bit stays inverted");
    }
    {
        // a start in the clock of a frame start is not inverted by that frame
        DelayScript script;
        script.back(0, 3);
        script.dm.start(1500, 0x100 | pm_trail);
        script.dm.tx_frame(1500, false);
        script.dm.advance(1501);
        check.expect(dm_outcome(script.dm) == dm_running && (script.dm.value_bits() & 1) == 1,
                     "frame in the accepting clock keeps the old bit");
        script.dm.tx_frame(1588, true);
        script.dm.advance(1589);
        check.expect(dm_outcome(script.dm) == dm_aborted, "frame F with a maintenance signal aborts");
        script.dm.start(1600, 0x100 | pm_trail);
        script.dm.advance(1601);
        check.expect(dm_outcome(script.dm) == dm_refused, "refused while the frame being sent carries the signal");
    }
}

void test_dm_time_out(Checker& check, bool bad)
{
    for (std::uint32_t timeout : {1u, 25u, 6000u}) {
        DelayLoop loop;
        loop.on_line = [](int, std::uint64_t, MeasureFrame& frame) { frame.dm_byte = 0; };
        loop.mode(dm_mode_bits(tcm_trail(5), dm_mode_originator));
        if (timeout != dm_timeout_reset)
            loop.timeout(timeout);
        loop.run_frames(1);
        loop.timeout(0);
        loop.run_frames(1);
        loop.timeout((1u << 24) | 5);
        loop.run_frames(1);
        check.expect(loop.near().timeout() == timeout,
                     "writes of 0 and above 2^24 - 1 ignored, DM_TIMEOUT " + std::to_string(timeout));
        loop.run_frames(10.5);
        std::uint64_t stamp = loop.stamped_frame() * 1088;
        loop.start(tcm_trail(5));
        std::uint64_t end = stamp + (bad ? timeout + 1 : timeout) * 1088ull;
        loop.run_until(end);
        check.expect(dm_outcome(loop.near()) == dm_running, "running until the frame of the time-out");
        loop.run_until(end + 1);
        check.expect(dm_outcome(loop.near()) == dm_timed_out,
                     "timed out at frame " + std::to_string(timeout) + " after the stamp");
    }
}

// side 0 originates on pm, side 1 responds
void test_dm_responder(Checker& check, bool bad)
{
    auto measure = [&](std::uint64_t errored, DelayLoop& loop) {
        loop.far_end = true;
        loop.side[1].offset = 301;
        loop.mode(dm_mode_bits(pm_trail, dm_mode_originator));
        loop.mode(dm_mode_bits(pm_trail, dm_mode_responder), 1);
        loop.on_line = [errored](int s, std::uint64_t k, MeasureFrame& frame) {
            if (s == 0 && k == errored)
                frame.dm_byte ^= 1 << dm_bit(pm_trail);
        };
        loop.run_frames(20.5);
        std::uint64_t stamp = loop.stamped_frame() * 1088;
        loop.start(pm_trail);
        loop.run_frames(20);
        return stamp;
    };

    DelayLoop clean;
    std::uint64_t stamp = measure(~0ull, clean);
    std::uint64_t turned = stamp + clean.line + clean.decide;
    std::uint64_t j = (turned - 301 - 255) / 1088 + 1;
    std::uint64_t want = 301 + j * 1088 + clean.line - stamp;
    check.expect(dm_outcome(clean.near()) == dm_valid && clean.near().delay() == want,
                 "round trip through the responder " + std::to_string(clean.near().delay()) + ", expected " +
                     std::to_string(want));
    check.expect(((clean.far().bits() >> (pm_trail + 8)) & 1) == 1 && ((clean.far().bits() >> pm_trail) & 1) == 1,
                 "responder DM_BITS: taken and sent bit follow the originator");

    // one errored frame toggles the responder for one frame, and the originator's three-frame rule ignores it
    DelayLoop errored;
    std::uint64_t errored_frame = stamp / 1088 - 3;
    measure(errored_frame, errored);
    int toggled = 0;
    for (size_t k = 0; k < errored.side[1].bytes.size() && k * 1088 + 301 + 255 < turned; ++k)
        toggled += (errored.side[1].bytes[k] >> dm_bit(pm_trail)) & 1;
    check.expect(toggled == (bad ? 2 : 1), "responder output toggled for " + std::to_string(toggled) + " frame");
    check.expect(dm_outcome(errored.near()) == dm_valid && errored.near().delay() == want,
                 "originator result unchanged by the single frame");
    check.expect(errored.near().frames() == clean.near().frames(), "the toggled frame counts between the stamps");
}

void test_tx_dm_and_aps(Checker& check, bool bad)
{
    TxGenerator generator;
    generator.reset();
    generator.config.use_template = true;
    for (int mfas = 0; mfas < 256; ++mfas) {
        generator.overhead_template[mfas][16 + 2] = 0x5a;
        for (int b = 0; b < 4; ++b)
            generator.overhead_template[mfas][48 + 4 + b] = static_cast<u8>(0x10 + b);
    }
    generator.config.dm_override = 0x41;
    generator.config.dm_value = bad ? 0x41 : 0x40;
    generator.config.aps_enable = 0x84;
    generator.config.aps_value[2] = 0x11223344;
    generator.config.aps_value[7] = 0xdeadbeef;
    generator.config.aps_value[3] = 0x55555555;

    for (int f = 0; f < 16; ++f) {
        if (f == 12)
            generator.config.maintenance = maintenance_oci;
        TxFrame sent = generator.next();
        std::string name = "frame " + std::to_string(f);
        u8 dm = sent.plain[byte_index(dm_row, dm_column)];
        std::uint32_t aps = 0;
        for (int b = 0; b < 4; ++b)
            aps = aps << 8 | sent.plain[byte_index(aps_row, aps_column + b)];
        if (f >= 12) {
            check.expect(dm == 0x66 && aps == 0x66666666, name + ": maintenance signal replaces both fields");
            continue;
        }
        // pm (bit 1) forced to 0, tcm6 (bit 2) forced to 1, the rest from the template
        check.expect(dm == 0x5c, name + ": pm&tcm byte " + std::to_string(dm));
        int level = f & 7;
        std::uint32_t want = level == 2 ? 0x11223344u : level == 7 ? 0xdeadbeefu : 0x10111213u;
        check.expect(aps == want, name + ": aps/pcc of level " + std::to_string(level));

        RxFrame received = rx_decode(sent.scrambled);
        MeasureFrame frame = measure_frame(received.corrected, true, 0, std::array<std::uint32_t, trail_count>{});
        check.expect(frame.dm_byte == dm && frame.aps == want && frame.mfas == f, name + ": read back on receive");
    }
    check.expect(dm_bit(pm_trail) == 1 && dm_bit(tcm_trail(1)) == 7 && dm_bit(tcm_trail(6)) == 2,
                 "DMp bit 1, DMt1 bit 7, DMt6 bit 2");
}

// hits of the given sources from a clock for a number of clocks
struct DisruptionFeed {
    DisruptionMonitor monitor;
    std::vector<DisruptionEvent> events;

    explicit DisruptionFeed(std::uint32_t separation) : monitor(separation) {}

    void hit(std::uint64_t from, std::uint64_t clocks, std::uint8_t sources)
    {
        monitor.sources(from, sources);
        monitor.sources(from + clocks, 0);
    }

    void until(std::uint64_t time)
    {
        monitor.advance(time);
        for (const DisruptionEvent& event : monitor.take_events())
            events.push_back(event);
    }
};

void test_sdt_separation(Checker& check, bool bad)
{
    DisruptionFeed feed(100);
    std::uint64_t merge_gap = bad ? 100 : 99;

    // two hits 99 clear clocks apart are one disruption, 100 apart are two
    feed.hit(1000, 10, 0x01);
    feed.hit(1010 + merge_gap, 10, 0x02);
    feed.until(1218);
    check.expect(feed.monitor.in_progress() && feed.events.size() == 1, "in progress through the separation");
    feed.until(1219);
    check.expect(!feed.monitor.in_progress() && feed.events.size() == 2, "one disruption ends at clock 1218");
    feed.hit(5000, 10, 0x03);
    feed.hit(5110, 10, 0x01);
    feed.until(20000);

    std::vector<DisruptionEvent> want = {{false, 1000, 1000, 0x01}, {true, 1218, 1119, 1},
                                         {false, 5000, 5000, 0x03}, {true, 5109, 5010, 2},
                                         {false, 5110, 5110, 0x01}, {true, 5219, 5120, 3}};
    check.expect(feed.events.size() == want.size(), "six events, " + std::to_string(feed.events.size()));
    for (size_t i = 0; i < want.size() && i < feed.events.size(); ++i) {
        const DisruptionEvent& got = feed.events[i];
        check.expect(got.end == want[i].end && got.clock == want[i].clock && got.stamp == want[i].stamp &&
                         got.data == want[i].data,
                     "event " + std::to_string(i) + ": clock " + std::to_string(got.clock) + " stamp " +
                         std::to_string(got.stamp) + " data " + std::to_string(got.data));
    }
    const DisruptionResults& live = feed.monitor.live();
    check.expect(live.count == 3 && live.last == 10 && live.shortest == 10 && live.longest == 119 &&
                     live.total == 139,
                 "count 3, last 10, shortest 10, longest 119, total 139");

    // a source not selected starts nothing until SDT_SOURCE takes it
    feed.hit(30000, 50, 0x10);
    feed.until(40000);
    check.expect(feed.monitor.live().count == 3, "payload source not selected");
    feed.monitor.write_select(40000, 0x10);
    feed.hit(40100, 50, 0x11);
    feed.until(50000);
    check.expect(feed.monitor.live().count == 4 && feed.events.back().stamp == 40150 &&
                     feed.events[feed.events.size() - 2].data == 0x10,
                 "payload selected alone, start data shows it");

    // a separation written during the wait ends the disruption in the next clock
    feed.hit(60000, 5, 0x10);
    feed.monitor.write_separation(60050, 20);
    feed.until(60100);
    check.expect(feed.events.back().end && feed.events.back().clock == 60050, "separation lowered below the wait");
    feed.monitor.write_separation(60100, 0);
    check.expect(feed.monitor.separation() == 20, "a separation of 0 is ignored");
}

void test_sdt_durations(Checker& check, bool bad)
{
    DisruptionFeed feed(sdt_separation_reset);
    std::uint64_t length = (1ull << 32) + 12345;
    feed.hit(77, length, 0x01);
    feed.until(77 + length + sdt_separation_reset + 5);
    feed.monitor.command(77 + length + sdt_separation_reset + 5, 1);
    std::uint64_t want = bad ? length & 0xffffffffu : length;
    check.expect(feed.monitor.snapshot().last == want, "SDT_LAST holds 2^32 + 12345 clocks");
    check.expect(feed.monitor.read(sdt_last_address) == 12345 && feed.monitor.read(sdt_last_address + 1) == 1,
                 "SDT_LAST low and high words");
    check.expect(feed.events.size() == 2 && feed.events[1].stamp - feed.events[0].stamp == length,
                 "the end stamp minus the start stamp is the duration");

    std::uint64_t at = 1ull << 34;
    for (int i = 0; i < 2; ++i) {
        feed.hit(at, 1ull << 47, 0x02);
        at += (1ull << 47) + (1ull << 30);
    }
    feed.until(at);
    feed.monitor.command(at, 1);
    const DisruptionResults& copy = feed.monitor.snapshot();
    check.expect(copy.total == time_mask, "SDT_TOTAL saturates at 2^48 - 1");
    check.expect(copy.longest == 1ull << 47 && copy.shortest == length && copy.count == 3,
                 "longest 2^47, shortest the first");
    check.expect(feed.monitor.read(sdt_total_address) == 0xffffffffu &&
                     feed.monitor.read(sdt_total_address + 1) == 0xffffu &&
                     feed.monitor.read(sdt_longest_address + 1) == 0x8000u,
                 "48-bit register words");
}

void test_sdt_snapshot_clear(Checker& check, bool bad)
{
    DisruptionFeed feed(1000);
    feed.monitor.command(10, 1);
    check.expect(feed.monitor.read(sdt_count_address) == 0 && feed.monitor.read(sdt_shortest_address) == 0,
                 "empty snapshot");

    feed.monitor.sources(100, 0x02);
    feed.until(120);
    check.expect(feed.monitor.status() == 0x201, "in progress with OOF asserted");
    feed.monitor.sources(150, 0);
    feed.until(1100);
    check.expect(feed.monitor.status() == 0x001, "in progress during the separation, nothing asserted");
    feed.until(1200);
    check.expect(feed.monitor.status() == 0x002 && feed.monitor.read(sdt_count_address) == 0,
                 "ended, results wait for the snapshot");
    feed.monitor.command(1200, 1);
    check.expect(feed.monitor.status() == 0 && feed.monitor.read(sdt_count_address) == 1 &&
                     feed.monitor.read(sdt_last_address) == 50,
                 "snapshot takes the results and clears the ended bit");

    feed.monitor.command(1300, 2);
    check.expect(feed.monitor.live().count == 0 && feed.monitor.read(sdt_count_address) == 1,
                 "clear zeroes the live results, the snapshot stays");
    feed.hit(2000, 30, 0x01);
    feed.until(4000);
    feed.monitor.command(4000, 3);
    check.expect(feed.monitor.read(sdt_count_address) == 1 && feed.monitor.read(sdt_shortest_address) == 30 &&
                     feed.monitor.live().count == 0 && feed.monitor.live().shortest == 0,
                 "snapshot and clear in one write: snapshot first");

    // an end decided in the clock of a clear counts after it
    feed.hit(5000, 20, 0x01);
    std::uint64_t end = 5019 + 1000;
    feed.monitor.command(bad ? end + 1 : end, 2);
    feed.until(end + 10);
    check.expect(feed.monitor.live().count == 1 && feed.monitor.live().last == 20 && feed.monitor.live().shortest == 20,
                 "end in the clock of a clear is kept");
    check.expect((feed.monitor.status() & 2) != 0, "and shows as ended");
}

struct ApsFeed {
    MeasureMonitor unit;
    std::array<std::uint32_t, aps_levels> value{};
    std::array<std::uint32_t, trail_count> defects{};
    u8 pm_status = stat_normal;
    bool in_frame = true;
    std::uint64_t frame = 0;
    std::uint64_t time = 0;
    std::vector<int> changes;

    ApsFeed()
    {
        unit.reset();
        for (int t = 0; t < trail_count; ++t)
            defects[t] = t == sm_trail ? defect_monitored : t == pm_trail ? defect_monitored | 1u << 16 : 1u << 16;
    }

    void frames(int count)
    {
        for (int i = 0; i < count; ++i) {
            MeasureFrame f;
            f.in_frame = in_frame;
            f.mfas = static_cast<u8>(frame);
            f.aps = value[frame & 7];
            f.defects = defects;
            f.status[pm_trail] = pm_status;
            time = frame * 1088 + 2000;
            unit.defects(time, defects);
            std::uint32_t before = unit.aps.change_flags();
            unit.rx_frame(time, f);
            if (unit.aps.change_flags() != before)
                changes.push_back(static_cast<int>(frame));
            ++frame;
        }
    }
};

void test_aps_acceptance(Checker& check, bool bad)
{
    ApsFeed feed;
    for (int level = 0; level < aps_levels; ++level)
        feed.value[level] = 0x01010101u * static_cast<std::uint32_t>(level + 1);
    feed.value[7] = 0;
    feed.frames(15);
    check.expect(feed.unit.aps.status() == 0, "nothing accepted after two receptions of each level");
    feed.frames(bad ? 8 : 9);
    check.expect((feed.unit.aps.status() & 0xff) == 0xff, "every level accepted at its third reception");
    check.expect(feed.changes.size() == 7 && feed.changes.front() == 16 && feed.changes.back() == 22,
                 "levels 0 to 6 changed in frames 16 to 22");
    check.expect(feed.unit.aps.change_flags() == 0x7f, "level 7 accepted 0, no change");
    for (int level = 0; level < aps_levels; ++level)
        check.expect(feed.unit.read(feed.time + 1, aps_rx_address + static_cast<std::uint32_t>(level)) ==
                         feed.value[level],
                     "APS_RX of level " + std::to_string(level));

    // two receptions of a new value, one other, then three
    feed.value[3] = 0xaaaa0003;
    feed.frames(16);
    feed.value[3] = 0xbbbb0003;
    feed.frames(8);
    feed.value[3] = 0xaaaa0003;
    feed.frames(16);
    check.expect(feed.unit.aps.accepted(3) == 0x04040404, "two, one other, two: not accepted");
    feed.frames(8);
    check.expect(feed.unit.aps.accepted(3) == 0xaaaa0003, "three in a row accepted");

    // a frame period out of frame breaks the run of every level
    feed.value[5] = 0x12345678;
    feed.value[6] = 0x87654321;
    feed.frames(16);
    feed.frames(5);
    feed.in_frame = false;
    feed.frames(1);
    feed.in_frame = true;
    feed.frames(10);
    check.expect(feed.unit.aps.accepted(6) == 0x07070707, "level 6 run broken by a level 5 frame out of frame");
    check.expect(feed.unit.aps.accepted(5) == 0x06060606, "level 5 run broken by its frame out of frame");
    feed.frames(8);
    check.expect(feed.unit.aps.accepted(6) == 0x87654321, "level 6 accepted at its third after the break");
    check.expect(feed.unit.aps.accepted(5) == 0x06060606, "two receptions after the break");
    feed.frames(8);
    check.expect(feed.unit.aps.accepted(5) == 0x12345678, "accepted at the third");
}

// two receptions of a new value at every level, then a hold; each level
// accepts at its third frame after the hold and at no other
void test_aps_runs_after_hold(Checker& check, bool bad)
{
    auto expect_thirds = [&check](ApsFeed& feed, std::uint64_t resumed, const std::string& name) {
        std::vector<int> want;
        for (int k = 16; k < 24; ++k)
            want.push_back(static_cast<int>(resumed) + k);
        std::vector<int> got(feed.changes.end() - static_cast<std::ptrdiff_t>(std::min<std::size_t>(feed.changes.size(), 8)),
                             feed.changes.end());
        std::string text;
        for (int frame : got)
            text += " " + std::to_string(frame);
        check.expect(got == want, name + ": changes in frames" + text + ", expected " + std::to_string(resumed + 16) +
                                      " to " + std::to_string(resumed + 23));
    };
    auto start = [](ApsFeed& feed) {
        feed.value.fill(0x0000a5a5);
        feed.frames(24);
        feed.unit.aps.clear_changes(feed.time + 1, 0xff);
        for (int level = 0; level < aps_levels; ++level)
            feed.value[level] = 0x5a000000u | static_cast<std::uint32_t>(level);
        feed.frames(16);
        feed.changes.clear();
    };

    // a line down, whose frame periods are all out of frame at level 7,
    // shorter and longer than eight frame periods
    for (int down : {1, 3, 9}) {
        ApsFeed feed;
        start(feed);
        feed.defects[sm_trail] |= defect_tsf | defect_los;
        feed.in_frame = false;
        for (int i = 0; i < down; ++i) {
            feed.frame = (feed.frame & ~std::uint64_t{7}) + 7;
            feed.frames(1);
        }
        feed.defects[sm_trail] = defect_monitored;
        feed.in_frame = true;
        std::uint64_t resumed = feed.frame;
        feed.frames(bad ? 16 : 24);
        check.expect(feed.changes.size() == 8, "line down of " + std::to_string(down) + " periods: " +
                                                   std::to_string(feed.changes.size()) + " changes after it");
        expect_thirds(feed, resumed, "line down of " + std::to_string(down) + " periods");
    }

    // SM TSF in frame over two frames, whose levels alone see it
    {
        ApsFeed feed;
        start(feed);
        feed.defects[sm_trail] |= defect_tsf | defect_tim;
        feed.frames(2);
        feed.defects[sm_trail] = defect_monitored;
        std::uint64_t resumed = feed.frame;
        feed.frames(24);
        expect_thirds(feed, resumed, "sm tsf over two frames");
    }

    // PM dAIS over three frames
    {
        ApsFeed feed;
        start(feed);
        feed.defects[pm_trail] |= defect_tsf | defect_ais;
        feed.frames(3);
        feed.defects[pm_trail] = defect_monitored | 1u << 16;
        std::uint64_t resumed = feed.frame;
        feed.frames(24);
        expect_thirds(feed, resumed, "pm dAIS over three frames");
    }

    // SM TSF that rises and falls between two frame decisions
    {
        ApsFeed feed;
        start(feed);
        std::array<std::uint32_t, trail_count> held = feed.defects;
        held[sm_trail] |= defect_tsf | defect_tim;
        if (!bad)
            feed.unit.defects(feed.time + 100, held);
        feed.unit.defects(feed.time + 200, feed.defects);
        std::uint64_t resumed = feed.frame;
        feed.frames(24);
        expect_thirds(feed, resumed, "sm tsf between two decisions");
    }
}

void test_aps_hold(Checker& check, bool bad)
{
    ApsFeed feed;
    feed.value.fill(0x0000a5a5);
    feed.frames(24);
    check.expect(feed.unit.aps.change_flags() == 0xff, "all levels accepted");

    // sm tsf, then pm dAIS, with the ais pattern in the bytes
    feed.value.fill(0xffffffff);
    feed.defects[sm_trail] |= defect_tsf | defect_lof;
    feed.frames(30);
    check.expect(feed.unit.aps.status() == 0xffff, "held under sm tsf");
    feed.defects[sm_trail] = defect_monitored;
    feed.defects[pm_trail] = defect_monitored | defect_tsf | (bad ? 0 : defect_ais);
    feed.frames(40);
    check.expect(feed.unit.aps.status() == 0xffff && feed.unit.aps.accepted(4) == 0x0000a5a5,
                 "held under pm dAIS, nothing accepted");
    feed.defects[pm_trail] = defect_monitored | defect_oci;
    feed.frames(30);
    check.expect(feed.unit.aps.accepted(1) == 0x0000a5a5, "held under pm dOCI");

    // a held frame empties the run of its level: eight frames empty them all
    feed.defects[pm_trail] = defect_monitored;
    feed.value.fill(0x0000c3c3);
    feed.frames(16);
    feed.defects[pm_trail] = defect_monitored | defect_lck;
    feed.frames(8);
    feed.defects[pm_trail] = defect_monitored;
    feed.frames(16);
    check.expect(feed.unit.aps.status() == 0x00ff && feed.unit.aps.accepted(2) == 0x0000a5a5,
                 "hold released, run restarted");
    feed.frames(8);
    check.expect(feed.unit.aps.accepted(2) == 0x0000c3c3, "accepted three receptions after the hold");

    // a frame whose own pm stat is a maintenance signal does not qualify
    feed.value[4] = 0x00004444;
    feed.frames(16);
    feed.pm_status = stat_lck;
    feed.frames(8);
    feed.pm_status = stat_normal;
    feed.frames(16);
    check.expect(feed.unit.aps.accepted(4) == 0x0000c3c3 && !feed.unit.aps.held(),
                 "received pm stat 101 breaks the run without a hold");
    feed.frames(8);
    check.expect(feed.unit.aps.accepted(4) == 0x00004444, "accepted three receptions later");
    feed.defects[tcm_trail(3)] = defect_tsf | defect_ais;
    feed.value[6] = 0x00000606;
    feed.frames(24);
    check.expect(feed.unit.aps.accepted(6) == 0x00000606, "a tcm maintenance signal does not hold");
}

void test_aps_change_flags(Checker& check, bool bad)
{
    ApsFeed feed;
    feed.value.fill(0x01000000);
    feed.frames(24);
    std::uint64_t time = feed.time + 100;
    feed.unit.write(time, aps_change_address, 0x0f);
    check.expect(feed.unit.read(time + 1, aps_change_address) == 0xf0, "write 1 clears");

    // a change in the clock of the write stays set
    feed.value[5] = 0x05000000;
    feed.frames(21);
    feed.unit.write(feed.time + 1, aps_change_address, 0xff);
    check.expect(feed.unit.read(feed.time + 2, aps_change_address) == 0, "cleared before the change");
    feed.frames(1);
    std::uint64_t changed = feed.time;
    check.expect(feed.changes.back() == 45, "level 5 changes at its third reception, frame 45");
    feed.unit.write(bad ? changed + 1 : changed, aps_change_address, 0x20);
    check.expect(feed.unit.read(changed + 2, aps_change_address) == 0x20, "an event in the clock of the write wins");

    // each change is logged with its level and value
    feed.unit.advance(changed + 10);
    std::vector<EventEntry> entries = feed.unit.log.take_written();
    check.expect(entries.size() == 9, std::to_string(entries.size()) + " entries, 8 acceptances and 1 change");
    if (entries.size() == 9) {
        const EventEntry& last = entries.back();
        check.expect(last.type == event_aps && last.source == 5 && last.data == 0x05000000 && last.stamp == changed &&
                         last.written == changed + 1 && !last.merged,
                     "change entry of level 5");
        check.expect(last.words()[1] == (1u << 24 | 5u << 16), "entry word 1");
    }
}

void test_event_merge(Checker& check, bool bad)
{
    EventLog log;
    log.reset();
    log.defect_change(100, 2, 0xa);
    log.defect_change(100, 3, 0xb);
    log.advance(101);
    check.expect(log.status() == 1 && log.count() == 0, "pending, nothing written in the change clock");
    log.defect_change(101, 3, 0xc);
    log.defect_change(101, 2, 0xd);
    log.advance(200);

    struct Want {
        int source;
        std::uint64_t stamp;
        std::uint32_t data;
        bool merged;
        std::uint64_t written;
    };
    std::vector<Want> want = {{2, 100, 0xa, false, 101}, {2, 101, 0xd, false, 102}, {3, bad ? 101u : 100u, 0xc, true, 103}};
    std::vector<EventEntry> entries = log.take_written();
    check.expect(entries.size() == 3, "three entries");
    for (size_t i = 0; i < want.size() && i < entries.size(); ++i) {
        const EventEntry& got = entries[i];
        check.expect(got.source == want[i].source && got.stamp == want[i].stamp && got.data == want[i].data &&
                         got.merged == want[i].merged && got.written == want[i].written && got.number == i,
                     "entry " + std::to_string(i) + ": source " + std::to_string(got.source) + ", stamp " +
                         std::to_string(got.stamp) + ", written " + std::to_string(got.written));
    }
    check.expect(log.read(event_log_address + 8 + 1) == (1u << 31 | 3u << 16), "merged flag in word 1 of slot 2");
    check.expect(log.status() == 1u << 16 && log.read(event_count_address) == 3, "one merge, three entries");
}

void test_event_drain_order(Checker& check, bool bad)
{
    MeasureMonitor unit(50);
    unit.reset();
    std::uint64_t at = 0x123456789aull;

    // a disruption whose end reaches the log in the clock of the other events,
    // so all 18 sources are raised in one clock
    unit.sources(at - 70, 0x01);
    unit.sources(at - 50, 0);
    unit.advance(at - 5);
    std::vector<EventEntry> before = unit.log.take_written();
    check.expect(before.size() == 1 && before[0].written == at - 68 && before[0].stamp == at - 70,
                 "start entry raised the clock after its start, written a clock later");
    std::array<std::uint32_t, trail_count> words{};
    for (int t = 0; t < trail_count; ++t)
        words[t] = 0x80000100u | static_cast<std::uint32_t>(t);
    unit.defects(at, words);
    for (int level = 0; level < aps_levels; ++level)
        unit.log.aps_change(at, level, 0x100u + static_cast<std::uint32_t>(level));
    unit.log.disruption_start(at, at - 3, 0x04);
    unit.advance(at + 1);
    check.expect(unit.log.pending() && unit.log.count() == 1, "nothing written in the clock the events are raised");
    check.expect(unit.read(at + 9, event_count_address) == 10 && unit.read(at + 9, event_status_address) == 1,
                 "one entry a clock");
    unit.advance(at + 40);
    std::vector<EventEntry> entries = unit.log.take_written();
    check.expect(entries.size() == 18, std::to_string(entries.size()) + " entries");

    // start, end, trails 0 to 7, levels 0 to 7
    for (size_t i = 0; i < entries.size(); ++i) {
        const EventEntry& got = entries[i];
        int index = static_cast<int>(i);
        if (bad && i == 1)
            index = 2;
        int type = index == 0 ? event_disruption_start : index == 1 ? event_disruption_end
                                                                    : index < 10 ? event_defect : event_aps;
        int source = index < 2 ? 0 : (index - 2) & 7;
        check.expect(got.type == type && got.source == source && got.written == at + 1 + i,
                     "entry " + std::to_string(i) + " type " + std::to_string(got.type) + " source " +
                         std::to_string(got.source) + " written at +" + std::to_string(got.written - at));
    }
    if (entries.size() == 18) {
        check.expect(entries[0].stamp == at - 3 && entries[0].data == 4, "start entry with its own stamp");
        check.expect(entries[1].stamp == at - 50 && entries[1].data == 1, "end entry stamped c1 + 1, count 1");
        std::array<std::uint32_t, 4> first = entries[2].words();
        check.expect(first[0] == 0x3456789a && first[1] == 0x12 && first[2] == 0x80000100 && first[3] == 0,
                     "entry words of the sm change");
        check.expect(unit.read(at + 40, event_log_address + 4 * 10 + 2) == 0x80000107u &&
                         unit.read(at + 40, event_log_address + 4 * 10 + 1) == (7u << 16 | 0x12),
                     "slot 10 read through the register range");
    }

    // a host read of the slot due in a clock holds that write back by a clock
    EventLog log;
    log.reset();
    log.defect_change(10, 4, 0x11);
    log.defect_change(10, 5, 0x22);
    log.memory_read(11, 0);
    log.defect_change(11, 5, 0x33);
    log.advance(20);
    std::vector<EventEntry> held = log.take_written();
    check.expect(held.size() == 2 && held[0].written == 12 && held[1].written == 13 && held[1].merged &&
                     held[1].data == 0x33 && log.merges() == 1,
                 "write of slot 0 delayed by a read, trail 5 merged while it waits");
}

void test_event_overrun(Checker& check, bool bad)
{
    // trail 1 changes; change n is entry n and carries n
    EventLog log;
    log.reset();
    std::uint64_t clock = 0;
    std::uint32_t changes = 0;
    auto tick = [&](bool change) {
        if (change)
            log.defect_change(clock, 1, changes++);
        log.advance(++clock);
    };
    for (int i = 0; i < 1301; ++i)
        tick(true);
    check.expect(log.count() == 1300 && log.pending(), "EVENT_COUNT 1300, the last change pending");
    bool ring = true;
    for (int e = 0; e < event_log_entries; ++e) {
        std::uint32_t k = e < 1300 % 512 ? 1024 + e : 512 + e;
        ring = ring && log.read(event_log_address + 4 * e + 2) == k && log.slot(e).number == k;
    }
    check.expect(ring, "the ring holds the last 512 entries");

    // The host read rule while the log is written: every entry taken as intact
    // is the one written. In every third pass the writer overtakes the reader.
    std::uint32_t last = 0;
    int torn = 0;
    int torn_taken = 0;
    int intact = 0;
    int lost = 0;
    for (int pass = 0; pass < 30; ++pass) {
        int burst = pass % 6 == 5 ? 2000 : 37 * pass;
        for (int i = 0; i < burst; ++i)
            tick(true);
        bool overtaken = pass % 3 == 0;
        std::uint32_t n1 = log.count();
        PmReadOutcome plan = event_read_outcome(last, n1, n1);
        std::vector<bool> whole;
        for (std::uint32_t k = plan.first; k != n1; ++k) {
            whole.push_back(log.read(event_log_address + 4 * (k % 512) + 2) == k);
            tick(overtaken || clock % 3 == 0);
            if (overtaken)
                tick(true);
        }
        std::uint32_t n2 = log.count();
        PmReadOutcome outcome = event_read_outcome(last, n1, n2);
        for (std::uint32_t i = 0; i < whole.size(); ++i) {
            bool taken = bad || event_entry_intact(plan.first + i, n2);
            torn += !whole[i];
            torn_taken += taken && !whole[i];
        }
        intact += static_cast<int>(outcome.intact);
        lost += static_cast<int>(outcome.lost);
        check.expect(outcome.intact + outcome.lost == n1 - last, "every entry intact or lost");
        last = n1;
    }
    if (check.verbose)
        std::printf("    %d entries intact, %d lost, %d read overwritten\n", intact, lost, torn);
    check.expect(torn > 0 && torn_taken == 0, std::to_string(torn_taken) + " overwritten entries taken as intact");
    check.expect(intact > 1000 && lost > 100, "the run reads and loses entries");
}

// rx_sclk edges before core clock c: 2.5 (1 + ppm 10^-6) a clock, phase in 10^-6 of a cycle
std::uint64_t rx_edges(std::uint64_t clock, std::int64_t ppm, std::uint64_t phase)
{
    std::uint64_t rate = static_cast<std::uint64_t>(2500000 + 5 * ppm / 2);
    return (phase + clock * rate) / 1000000;
}

void test_frequency(Checker& check, bool bad)
{
    const int n = 14;
    for (std::int64_t ppm : {-200, 0, 200, 65000}) {
        std::string name = std::to_string(ppm) + " ppm";
        FrequencyCounter counter;
        counter.reset();
        counter.write_gate(n);
        std::uint64_t gate = 1ull << n;
        std::vector<std::uint32_t> counts;
        for (std::uint64_t c = 0; c < 4 * gate; ++c) {
            counter.clock(gray_code(static_cast<unsigned>(rx_edges(c, ppm, 370000))), c == 2 * gate + 99);
            if ((c + 1) % gate == 0)
                counts.push_back(counter.count());
        }
        double nominal = static_cast<double>(gate) * 2.5 * (1 + static_cast<double>(ppm) * 1e-6) + (bad ? 2 : 0);
        for (int g = 1; g < 4; ++g) {
            std::uint64_t exact = rx_edges((g + 1) * gate - 1, ppm, 370000) - rx_edges(g * gate - 1, ppm, 370000);
            check.expect(counts[g] == exact && std::fabs(static_cast<double>(counts[g]) - nominal) < 1.0,
                         name + ": gate " + std::to_string(g) + " counts " + std::to_string(counts[g]) + ", nominal " +
                             std::to_string(nominal));
        }
        check.expect(counter.status() == (4u << 16 | 14u << 8 | 2u), name + ": four gates of n = 14, no LOS in the last");
    }

    // los in a gate, gate writes
    FrequencyCounter counter(12);
    counter.reset();
    for (std::uint64_t c = 0; c < 4096 + 100; ++c)
        counter.clock(gray_code(static_cast<unsigned>(rx_edges(c, 0, 0))), c == 4095);
    check.expect(counter.status() == (1u << 16 | 12u << 8 | 3u) && counter.count() == 10237, "LOS in the last clock of a gate");
    counter.write_gate(9);
    counter.write_gate(31);
    check.expect(counter.gate() == 12, "n of 9 and 31 ignored");
    counter.write_gate(0x20 | 10);
    check.expect(counter.gate() == 12, "the whole value is checked, 42 is ignored");
    counter.write_gate(10);
    check.expect(counter.gate() == 10 && counter.status() == (1u << 16 | 12u << 8 | 1u),
                 "a write restarts the gate and clears the completed bit");
    for (std::uint64_t c = 4196; c < 4196 + 1024; ++c)
        counter.clock(gray_code(static_cast<unsigned>(rx_edges(c, 0, 0))), false);
    check.expect(counter.status() == (2u << 16 | 10u << 8 | 2u) && counter.count() == 2560, "gate of 2^10 after the write");

    // the full gate of the prototype
    FrequencyCounter full;
    full.reset();
    std::uint64_t gate = 1ull << freq_gate_reset;
    for (std::uint64_t c = 0; c < 2 * gate; ++c)
        full.clock(gray_code(static_cast<unsigned>(rx_edges(c, 200, 500000))), false);
    std::uint64_t exact = rx_edges(2 * gate - 1, 200, 500000) - rx_edges(gate - 1, 200, 500000);
    check.expect(full.count() == exact && exact > 167805700 && exact < 167805730,
                 "2^26 gate at +200 ppm counts " + std::to_string(full.count()));
}

void test_measure_registers(Checker& check, bool bad)
{
    MeasureMonitor unit;
    unit.reset();
    check.expect(unit.read(1, dm_timeout_address) == dm_timeout_reset && unit.read(1, sdt_source_address) == 3 &&
                     unit.read(1, sdt_separation_address) == sdt_separation_reset &&
                     unit.read(1, freq_gate_address) == 26 && unit.read(1, dm_status_address) == 0,
                 "reset values");

    std::uint64_t at = 0x1234c0ffee55ull;
    check.expect(unit.read(at, time_low_address) == 0xc0ffee55u, "TIME_LOW");
    check.expect(unit.read(at + 1000, time_high_address) == (bad ? 0x1235u : 0x1234u), "TIME_HIGH from the held value");

    unit.write(at + 2000, dm_timeout_address, 0);
    unit.write(at + 2000, sdt_separation_address, 0);
    unit.write(at + 2000, freq_gate_address, 31);
    check.expect(unit.read(at + 2001, dm_timeout_address) == dm_timeout_reset &&
                     unit.read(at + 2001, sdt_separation_address) == sdt_separation_reset &&
                     unit.read(at + 2001, freq_gate_address) == 26,
                 "ignored writes");
    unit.write(at + 2002, dm_mode_address, 0xffffffff);
    check.expect(unit.read(at + 2002, dm_mode_address) == 0xfffc && unit.delay.override_bits() == 0,
                 "DM_MODE all 3: read in the clock after the write, acts as template");

    // defect changes logged as DEFECTS words, one trail at a time
    DefectMonitor defects;
    defects.reset();
    defects.alarms(true, false, false);
    unit.defects(at + 3000, defects);
    defects.alarms(false, false, false);
    unit.defects(at + 3000 + 1, defects);
    unit.advance(at + 3010);
    std::vector<EventEntry> entries = unit.log.take_written();
    check.expect(entries.size() == 3, std::to_string(entries.size()) + " entries for sm and pm tsf, then sm again");
    if (entries.size() == 3) {
        check.expect(entries[0].source == sm_trail && entries[0].data == (defect_monitored | defect_tsf | defect_los),
                     "sm entry with LOS");
        check.expect(entries[1].source == sm_trail && entries[1].stamp == at + 3001 && entries[1].data == defect_monitored &&
                         !entries[1].merged && entries[1].written == at + 3002,
                     "sm again, a new entry because the first was written in the change clock, and ahead of pm");
        check.expect(entries[2].source == pm_trail && entries[2].data == (defect_monitored | 1u << 16) &&
                         entries[2].stamp == at + 3000 && entries[2].merged && entries[2].written == at + 3003,
                     "pm entry still pending when its tsf cleared: merged, first stamp, last word");
    }
    check.expect(unit.read(at + 3010, event_status_address) == 1u << 16 && unit.read(at + 3010, event_count_address) == 3,
                 "EVENT_STATUS and EVENT_COUNT");
}

struct Test {
    const char* name;
    std::function<void(Checker&, bool)> run;
};

}

int main(int argc, char** argv)
{
    bool bad = argc > 1 && std::strcmp(argv[1], "--bad") == 0;
    std::vector<Test> tests = {
        {"gf_arithmetic", test_gf_arithmetic},
        {"encoder_zero_syndromes", test_encoder},
        {"decode_0_to_8_errors", test_correctable},
        {"decode_9_to_16_errors", test_beyond_capacity},
        {"decode_review_word", test_dr3_word},
        {"scrambler_seed_and_period", test_scrambler},
        {"prbs31_sequence", test_prbs31},
        {"bip8_in_frame_plus_two", test_bip_placement},
        {"aligner_128_offsets", test_aligner_offsets},
        {"aligner_in_and_out", test_aligner_in_out},
        {"aligner_false_candidate", test_aligner_false_candidate},
        {"random_error_generator", test_random_generator},
        {"injection_counts_and_sequencer", test_injection},
        {"transmit_receive_loop", test_loop},
        {"accounting_counts_beyond_31", test_accounting_full_count},
        {"receiver_word_stream", test_receiver_stream},
        {"tti_accept_after_three", test_tti_acceptance},
        {"tti_byte_change", test_tti_byte_change},
        {"tti_out_of_frame", test_tti_out_of_frame},
        {"tti_change_flag", test_tti_change_flag},
        {"tti_tcm_traces", test_tti_tcm_traces},
        {"tcm_byte_positions", test_tcm_positions},
        {"tcm_bei_and_biae", test_bei_biae},
        {"tcm_generate_and_monitor", test_tcm_generation},
        {"bip_counted_run", test_bip_counted_run},
        {"bip_accounting_balance", test_bip_accounting},
        {"tcm_counters_and_accounting", test_tcm_counters},
        {"maintenance_signal_frames", test_maintenance_frames},
        {"maintenance_accounting_flag", test_maintenance_accounting},
        {"defect_stat_acceptance", test_defect_stat},
        {"defect_bdi_biae_iae", test_defect_bdi_biae_iae},
        {"defect_tsf_holds_bdi_biae", test_defect_tsf_hold},
        {"defect_primitives", test_defect_primitives},
        {"defect_tim_hold_and_wait", test_defect_tim},
        {"defect_deg_runs", test_defect_deg},
        {"lom_filter", test_lom_filter},
        {"pm_record_accumulation", test_pm_accumulation},
        {"pm_record_saturation", test_pm_saturation},
        {"pm_defect_seconds", test_pm_defect_seconds},
        {"pm_close_timing", test_pm_timer},
        {"pm_host_read_rule", test_pm_read_rule},
        {"dm_loop_closed_measure", test_dm_loop_measure},
        {"dm_loop_open_refused", test_dm_loop_open},
        {"dm_inversion_returning", test_dm_inversion_returning},
        {"dm_invalid_endings", test_dm_invalid},
        {"dm_maintenance_and_refusals", test_dm_maintenance_and_refusals},
        {"dm_same_clock_rules", test_dm_same_clock},
        {"dm_time_out", test_dm_time_out},
        {"dm_responder_echo", test_dm_responder},
        {"tx_dm_and_aps_insertion", test_tx_dm_and_aps},
        {"sdt_separation_merge_split", test_sdt_separation},
        {"sdt_durations_beyond_32_bits", test_sdt_durations},
        {"sdt_snapshot_and_clear", test_sdt_snapshot_clear},
        {"aps_accept_after_three", test_aps_acceptance},
        {"aps_hold_under_tsf", test_aps_hold},
        {"aps_runs_after_hold", test_aps_runs_after_hold},
        {"aps_change_flags_and_log", test_aps_change_flags},
        {"event_log_merge", test_event_merge},
        {"event_log_drain_order", test_event_drain_order},
        {"event_log_overrun_read_rule", test_event_overrun},
        {"frequency_count_gate", test_frequency},
        {"measure_registers", test_measure_registers},
    };

    int passed = 0;
    int failed = 0;
    for (const Test& test : tests) {
        Checker check;
        check.verbose = !bad || std::getenv("MODEL_TEST_VERBOSE");
        test.run(check, bad);
        bool ok = check.failures == 0;
        if (bad) {
            std::printf("%-32s %s\n", test.name, ok ? "PASSED ON BAD INPUT" : "failed on bad input");
            ok ? ++failed : ++passed;
        } else {
            std::printf("%-32s %s\n", test.name, ok ? "pass" : "FAIL");
            ok ? ++passed : ++failed;
        }
    }

    if (bad)
        std::printf("%d of %zu tests failed on bad input\n", passed, tests.size());
    else
        std::printf("%d passed, %d failed\n", passed, failed);
    return failed ? 1 : 0;
}
