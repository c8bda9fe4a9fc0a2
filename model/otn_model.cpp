#include "otn_model.h"

#include <algorithm>
#include <cstdio>

namespace otn {

namespace {

struct FieldTables {
    std::array<u8, 512> exp{};
    std::array<int, 256> log{};

    FieldTables()
    {
        unsigned value = 1;
        for (int i = 0; i < 255; ++i) {
            exp[i] = static_cast<u8>(value);
            log[value] = i;
            value <<= 1;
            if (value & 0x100)
                value ^= gf_polynomial;
        }
        for (int i = 255; i < 512; ++i)
            exp[i] = exp[i - 255];
        log[0] = -1;
    }
};

const FieldTables& field()
{
    static const FieldTables tables;
    return tables;
}

int popcount8(u8 value)
{
    int count = 0;
    for (; value; value &= value - 1)
        ++count;
    return count;
}

u8 poly_eval(const u8* coefficients, int degree, u8 x)
{
    u8 sum = 0;
    for (int i = degree; i >= 0; --i)
        sum = gf_mul(sum, x) ^ coefficients[i];
    return sum;
}

int stream_bit(const Word& first, const Word& second, int position)
{
    const Word& word = position < 128 ? first : second;
    int bit = position & 127;
    return (word[bit >> 3] >> (7 - (bit & 7))) & 1;
}

}

u8 gf_add(u8 a, u8 b) { return a ^ b; }

u8 gf_mul(u8 a, u8 b)
{
    if (!a || !b)
        return 0;
    const FieldTables& t = field();
    return t.exp[t.log[a] + t.log[b]];
}

u8 gf_div(u8 a, u8 b)
{
    if (!a || !b)
        return 0;
    const FieldTables& t = field();
    return t.exp[t.log[a] + 255 - t.log[b]];
}

u8 gf_inv(u8 a) { return gf_div(1, a); }

u8 gf_exp(int power)
{
    power %= 255;
    if (power < 0)
        power += 255;
    return field().exp[power];
}

int gf_log(u8 a) { return field().log[a]; }

const std::array<u8, rs_parity + 1>& rs_generator()
{
    static const std::array<u8, rs_parity + 1> generator = [] {
        std::array<u8, rs_parity + 1> g{};
        g[0] = 1;
        for (int i = 0; i < rs_parity; ++i) {
            u8 root = gf_exp(i);
            for (int j = i + 1; j > 0; --j)
                g[j] = g[j - 1] ^ gf_mul(g[j], root);
            g[0] = gf_mul(g[0], root);
        }
        return g;
    }();
    return generator;
}

Codeword rs_encode(const u8* info)
{
    const auto& g = rs_generator();
    std::array<u8, rs_parity> remainder{};

    // remainder[0] is the coefficient of x^15
    for (int i = 0; i < rs_k; ++i) {
        u8 feedback = info[i] ^ remainder[0];
        for (int j = 0; j < rs_parity - 1; ++j)
            remainder[j] = remainder[j + 1] ^ gf_mul(feedback, g[rs_parity - 1 - j]);
        remainder[rs_parity - 1] = gf_mul(feedback, g[0]);
    }

    Codeword word{};
    for (int i = 0; i < rs_k; ++i)
        word[i] = info[i];
    for (int j = 0; j < rs_parity; ++j)
        word[rs_k + j] = remainder[j];
    return word;
}

Syndromes rs_syndromes(const Codeword& word)
{
    Syndromes syndromes{};
    for (int i = 0; i < rs_parity; ++i) {
        u8 root = gf_exp(i);
        u8 sum = 0;
        for (int k = 0; k < rs_n; ++k)
            sum = gf_mul(sum, root) ^ word[k];
        syndromes[i] = sum;
    }
    return syndromes;
}

DecodeResult rs_decode(const Codeword& received)
{
    DecodeResult result;
    result.word = received;
    result.syndromes = rs_syndromes(received);

    bool clean = true;
    for (u8 s : result.syndromes)
        clean = clean && s == 0;
    result.locator[0] = 1;
    if (clean)
        return result;

    // berlekamp-massey
    const Syndromes& s = result.syndromes;
    std::array<u8, rs_parity + 1> lambda{};
    std::array<u8, rs_parity + 1> previous{};
    lambda[0] = 1;
    previous[0] = 1;
    int length = 0;
    int shift = 1;
    u8 previous_discrepancy = 1;

    for (int n = 0; n < rs_parity; ++n) {
        u8 discrepancy = s[n];
        for (int i = 1; i <= length; ++i)
            discrepancy ^= gf_mul(lambda[i], s[n - i]);

        if (discrepancy == 0) {
            ++shift;
            continue;
        }

        std::array<u8, rs_parity + 1> saved = lambda;
        u8 scale = gf_div(discrepancy, previous_discrepancy);
        for (int i = 0; i + shift <= rs_parity; ++i)
            lambda[i + shift] ^= gf_mul(scale, previous[i]);

        if (2 * length <= n) {
            length = n + 1 - length;
            previous = saved;
            previous_discrepancy = discrepancy;
            shift = 1;
        } else {
            ++shift;
        }
    }

    int degree = 0;
    for (int i = rs_parity; i > 0; --i)
        if (lambda[i]) {
            degree = i;
            break;
        }

    result.length = length;
    result.locator_degree = degree;
    result.locator = lambda;

    // chien search, symbol k sits at x^(254 - k)
    for (int k = 0; k < rs_n; ++k) {
        u8 inverse_locator = gf_exp(-(rs_n - 1 - k));
        if (poly_eval(lambda.data(), degree, inverse_locator) == 0)
            result.root_positions.push_back(k);
    }
    result.roots = static_cast<int>(result.root_positions.size());

    if (!(degree == length && result.roots == length && length <= rs_t)) {
        result.uncorrectable = true;
        return result;
    }

    // forney with first root alpha^0
    std::array<u8, rs_parity> omega{};
    for (int i = 0; i < rs_parity; ++i)
        for (int j = 0; j <= i && j <= degree; ++j)
            omega[i] ^= gf_mul(lambda[j], s[i - j]);

    std::array<u8, rs_parity + 1> derivative{};
    for (int i = 1; i <= degree; i += 2)
        derivative[i - 1] = lambda[i];

    Codeword corrected = received;
    for (int k : result.root_positions) {
        u8 locator = gf_exp(rs_n - 1 - k);
        u8 inverse_locator = gf_inv(locator);
        u8 numerator = gf_mul(locator, poly_eval(omega.data(), rs_parity - 1, inverse_locator));
        u8 denominator = poly_eval(derivative.data(), degree - 1 < 0 ? 0 : degree - 1, inverse_locator);
        u8 value = denominator ? gf_div(numerator, denominator) : 0;
        result.error_values.push_back(value);
        if (value == 0) {
            result.uncorrectable = true;
            return result;
        }
        corrected[k] ^= value;
    }

    for (size_t i = 0; i < result.root_positions.size(); ++i) {
        int k = result.root_positions[i];
        u8 value = result.error_values[i];
        result.ones += popcount8(received[k] & value);
        result.zeros += popcount8(static_cast<u8>(~received[k] & value));
    }
    result.word = corrected;
    result.corrected = result.roots;
    return result;
}

Word frame_word(const Frame& frame, int word)
{
    Word value{};
    for (int j = 0; j < word_bytes; ++j)
        value[j] = frame[word * word_bytes + j];
    return value;
}

void set_frame_word(Frame& frame, int word, const Word& value)
{
    for (int j = 0; j < word_bytes; ++j)
        frame[word * word_bytes + j] = value[j];
}

Codeword get_codeword(const Frame& frame, int row, int lane)
{
    Codeword word{};
    int base = byte_index(row, 1) + lane;
    for (int k = 0; k < rs_n; ++k)
        word[k] = frame[base + word_bytes * k];
    return word;
}

void put_codeword(Frame& frame, int row, int lane, const Codeword& word)
{
    int base = byte_index(row, 1) + lane;
    for (int k = 0; k < rs_n; ++k)
        frame[base + word_bytes * k] = word[k];
}

std::string word_to_hex(const Word& word)
{
    std::string text;
    char digits[3];
    for (u8 b : word) {
        std::snprintf(digits, sizeof digits, "%02x", b);
        text += digits;
    }
    return text;
}

bool word_from_hex(const std::string& text, Word& word)
{
    if (text.size() < 2 * word_bytes)
        return false;
    for (int j = 0; j < word_bytes; ++j) {
        unsigned value = 0;
        for (int d = 0; d < 2; ++d) {
            char c = text[2 * j + d];
            value <<= 4;
            if (c >= '0' && c <= '9')
                value |= c - '0';
            else if (c >= 'a' && c <= 'f')
                value |= c - 'a' + 10;
            else if (c >= 'A' && c <= 'F')
                value |= c - 'A' + 10;
            else
                return false;
        }
        word[j] = static_cast<u8>(value);
    }
    for (size_t i = 2 * word_bytes; i < text.size(); ++i)
        if (text[i] != ' ' && text[i] != '\r' && text[i] != '\t')
            return false;
    return true;
}

int Scrambler::next_bit()
{
    int out = (state >> 15) & 1;
    int feedback = (state ^ (state >> 2) ^ (state >> 11) ^ (state >> 15)) & 1;
    state = static_cast<std::uint16_t>((state << 1) | feedback);
    return out;
}

u8 Scrambler::next_byte()
{
    unsigned value = 0;
    for (int i = 0; i < 8; ++i)
        value = (value << 1) | next_bit();
    return static_cast<u8>(value);
}

void scramble_frame(Frame& frame)
{
    Scrambler scrambler;
    for (int i = byte_index(1, mfas_column); i < frame_bytes; ++i)
        frame[i] ^= scrambler.next_byte();
}

int Prbs31::next_bit()
{
    int bit = ((state >> 30) ^ (state >> 27)) & 1;
    state = ((state << 1) | bit) & 0x7fffffffu;
    return bit;
}

u8 Prbs31::next_byte()
{
    unsigned value = 0;
    for (int i = 0; i < 8; ++i)
        value = (value << 1) | next_bit();
    return static_cast<u8>(value);
}

u8 bip8(const Frame& frame)
{
    u8 parity = 0;
    for (int row = 1; row <= frame_rows; ++row)
        for (int column = bip_first_column; column <= payload_last_column; ++column)
            parity ^= frame[byte_index(row, column)];
    return parity;
}

int bip_position_row(int position)
{
    if (position == 0)
        return sm_bip_row;
    if (position == 1)
        return pm_bip_row;
    if (position >= 2 && position <= 4)
        return 3;
    if (position >= 5 && position < bip_positions)
        return 2;
    return 0;
}

int bip_position_column(int position)
{
    int level = position - 1;
    if (position == 0)
        return sm_bip_column;
    if (position == 1)
        return pm_bip_column;
    if (level >= 1 && level <= 3)
        return 3 * (3 - level) + 2;
    if (level >= 4 && level <= tcm_levels)
        return 3 * (6 - level) + 6;
    return 0;
}

int tcm_tti_column(int level)
{
    int column = bip_position_column(level + 1);
    return level >= 1 && level <= tcm_levels ? column - 1 : 0;
}

int tcm_status_column(int level)
{
    int column = bip_position_column(level + 1);
    return level >= 1 && level <= tcm_levels ? column + 1 : 0;
}

int bei_value(u8 status)
{
    int value = status >> 4;
    return value >= 1 && value <= 8 ? value : 0;
}

bool biae(u8 status) { return status >> 4 == 0xb; }

u8 maintenance_pattern(int signal)
{
    switch (signal) {
    case maintenance_ais:
        return 0xff;
    case maintenance_oci:
        return 0x66;
    case maintenance_lck:
        return 0x55;
    default:
        return 0;
    }
}

bool maintenance_byte(int row, int column)
{
    if (column >= bip_first_column && column <= payload_last_column)
        return true;
    return row >= 2 && column >= 1 && column < bip_first_column;
}

void SymbolErrorGenerator::load(std::uint32_t seed, std::uint32_t rate_threshold)
{
    for (int j = 0; j < word_bytes; ++j)
        state[j] = random_lane_seed(seed, j);
    threshold = rate_threshold & (random_threshold_limit - 1);
}

Word SymbolErrorGenerator::next_word(bool fas_word)
{
    Word errors{};
    for (int j = 0; j < word_bytes; ++j) {
        state[j] = xorshift32(state[j]);
        bool hit = random_symbol_hit(state[j], threshold);
        if (fas_word && j < static_cast<int>(fas_pattern.size()))
            hit = false;
        errors[j] = hit ? random_symbol_value(state[j]) : 0;
    }
    return errors;
}

void Injector::arm(const InjectConfig& config)
{
    settings = config;
    frames_since_arm = 0;
    random.load(config.random_seed, config.random_threshold);
}

InjectResult Injector::apply(Frame& frame)
{
    InjectResult result;
    std::uint64_t k = frames_since_arm++;
    bool masked = false;
    switch (settings.mode) {
    case InjectMode::off:
        break;
    case InjectMode::once:
        masked = k == 0;
        break;
    case InjectMode::every_nth:
        masked = settings.period && k % settings.period == 0;
        break;
    case InjectMode::for_m:
        masked = k < settings.frames;
        break;
    }

    result.mask_applied = masked;
    result.mask_b = settings.use_mask_b;
    if (masked)
        result.pattern = settings.use_mask_b ? mask_b : mask_a;

    if (settings.random_enable)
        for (int w = 0; w < frame_words; ++w) {
            Word errors = random.next_word(w == 0);
            for (int j = 0; j < word_bytes; ++j)
                result.pattern[w * word_bytes + j] ^= errors[j];
        }

    for (int i = 0; i < frame_bytes; ++i) {
        if (!result.pattern[i])
            continue;
        frame[i] ^= result.pattern[i];
        int row = i / row_bytes + 1;
        int lane = i % word_bytes;
        ++result.symbols[codeword_index(row, lane)];
    }
    return result;
}

void TxGenerator::reset()
{
    frame_number = 0;
    payload = Prbs31{};
    bip_history = {};
    run_left = 0;
}

void TxGenerator::start_bip_run(std::uint32_t frames) { run_left = frames; }

TxFrame TxGenerator::next()
{
    TxFrame out;
    out.number = frame_number;
    out.mfas = static_cast<u8>(frame_number & 0xff);
    Frame& plain = out.plain;

    if (config.use_template) {
        const auto& overhead = overhead_template[out.mfas];
        for (int b = 0; b < overhead_bytes; ++b)
            plain[byte_index(b / overhead_columns + 1, b % overhead_columns + 1)] = overhead[b];
    }

    for (size_t i = 0; i < fas_pattern.size(); ++i)
        plain[i] = fas_pattern[i];
    plain[byte_index(1, mfas_column)] = out.mfas;

    u8& dm_byte = plain[byte_index(dm_row, dm_column)];
    for (int trail = dm_first_trail; trail < trail_count; ++trail) {
        int mask = 1 << dm_bit(trail);
        if ((config.dm_override >> (trail - 1)) & 1)
            dm_byte = static_cast<u8>((dm_byte & ~mask) | (((config.dm_value >> (trail - 1)) & 1) ? mask : 0));
    }
    int level = out.mfas & 7;
    if ((config.aps_enable >> level) & 1)
        for (int b = 0; b < 4; ++b)
            plain[byte_index(aps_row, aps_column + b)] = static_cast<u8>(config.aps_value[level] >> (24 - 8 * b));

    for (int row = 1; row <= frame_rows; ++row)
        for (int column = payload_first_column; column <= payload_last_column; ++column) {
            u8 value = payload.next_byte();
            plain[byte_index(row, column)] = config.prbs_payload ? value : 0;
        }

    // a frame takes one frame of the run in either mode
    out.bip_masks_on = !config.bip_counted || run_left > 0;
    if (run_left > 0)
        --run_left;

    // the prbs above has stepped over the payload either way
    out.maintenance = config.maintenance & 3;
    bool maintenance = out.maintenance != maintenance_none;
    if (maintenance) {
        u8 pattern = maintenance_pattern(out.maintenance);
        for (int row = 1; row <= frame_rows; ++row)
            for (int column = 1; column <= payload_last_column; ++column)
                if (maintenance_byte(row, column))
                    plain[byte_index(row, column)] = pattern;
    }

    std::array<bool, bip_positions> generated{};
    std::array<u8, bip_positions> masks{};
    generated[0] = generated[1] = true;
    masks[0] = config.sm_bip_mask;
    masks[1] = config.pm_bip_mask;
    for (int level = 1; level <= tcm_levels; ++level) {
        generated[level + 1] = (config.tcm_select >> (level - 1)) & 1;
        masks[level + 1] = config.tcm_bip_mask[level - 1];
    }

    // a maintenance signal takes the pm and tcm fields, and their accounting
    // entries are written with mask 0 and flagged
    for (int position = 0; position < bip_positions; ++position) {
        if (maintenance && position > 0) {
            out.bip_overwritten[position] = true;
            continue;
        }
        if (!generated[position])
            continue;
        out.applied_mask[position] = out.bip_masks_on ? masks[position] : 0;
        plain[byte_index(bip_position_row(position), bip_position_column(position))] =
            bip_history[0] ^ out.applied_mask[position];
    }
    out.sm_bip = plain[byte_index(sm_bip_row, sm_bip_column)];
    out.pm_bip = plain[byte_index(pm_bip_row, pm_bip_column)];

    bip_history = {bip_history[1], bip8(plain)};

    out.encoded = plain;
    for (int row = 1; row <= frame_rows; ++row)
        for (int lane = 0; lane < word_bytes; ++lane) {
            Codeword word = get_codeword(plain, row, lane);
            Codeword coded = rs_encode(word.data());
            if (!config.fec_parity)
                for (int k = rs_k; k < rs_n; ++k)
                    coded[k] = 0;
            put_codeword(out.encoded, row, lane, coded);
        }

    out.injected = out.encoded;
    out.injection = injector.apply(out.injected);

    out.scrambled = out.injected;
    scramble_frame(out.scrambled);

    ++frame_number;
    return out;
}

RxFrame rx_decode(const Frame& scrambled)
{
    RxFrame out;
    out.received = scrambled;
    scramble_frame(out.received);
    out.corrected = out.received;

    for (int row = 1; row <= frame_rows; ++row)
        for (int lane = 0; lane < word_bytes; ++lane) {
            DecodeResult decoded = rs_decode(get_codeword(out.received, row, lane));
            put_codeword(out.corrected, row, lane, decoded.word);
            CodewordReport& report = out.report[codeword_index(row, lane)];
            report.corrected = decoded.uncorrectable ? 0 : decoded.corrected;
            report.ones = decoded.uncorrectable ? 0 : decoded.ones;
            report.zeros = decoded.uncorrectable ? 0 : decoded.zeros;
            report.uncorrectable = decoded.uncorrectable;
        }

    out.mfas = out.corrected[byte_index(1, mfas_column)];
    out.sm_bip = out.corrected[byte_index(sm_bip_row, sm_bip_column)];
    out.pm_bip = out.corrected[byte_index(pm_bip_row, pm_bip_column)];
    return out;
}

void BipMonitor::reset()
{
    seen = 0;
    bip_history = {};
}

BipCheck BipMonitor::push(const Frame& corrected)
{
    BipCheck check;
    check.sm_received = corrected[byte_index(sm_bip_row, sm_bip_column)];
    check.pm_received = corrected[byte_index(pm_bip_row, pm_bip_column)];
    if (seen >= 2) {
        check.valid = true;
        check.sm_expected = bip_history[0];
        check.pm_expected = bip_history[0];
        check.sm_errors = popcount8(check.sm_expected ^ check.sm_received);
        check.pm_errors = popcount8(check.pm_expected ^ check.pm_received);
    }

    for (int level = 1; level <= tcm_levels; ++level) {
        TcmCheck& tcm = check.tcm[level - 1];
        int row = bip_position_row(level + 1);
        tcm.received = corrected[byte_index(row, bip_position_column(level + 1))];
        tcm.status = corrected[byte_index(row, tcm_status_column(level))];
        if (!check.valid)
            continue;
        tcm.compared = true;
        tcm.expected = bip_history[0];
        tcm.errors = popcount8(tcm.expected ^ tcm.received);
    }

    bip_history = {bip_history[1], bip8(corrected)};
    if (seen < 2)
        ++seen;
    return check;
}

std::uint32_t tcm_status_word(const BipCheck& bip)
{
    std::uint32_t value = 0;
    for (int level = 1; level <= tcm_levels; ++level) {
        u8 status = bip.tcm[level - 1].status;
        value |= static_cast<std::uint32_t>(status_bdi(status)) << (level - 1);
        value |= static_cast<std::uint32_t>(status_stat(status)) << (3 * level + 5);
    }
    return value;
}

bool fas_at(const Word& first, const Word& second, int offset)
{
    for (int i = 0; i < 48; ++i) {
        int expected = (fas_pattern[i >> 3] >> (7 - (i & 7))) & 1;
        if (stream_bit(first, second, offset + i) != expected)
            return false;
    }
    return true;
}

std::vector<Word> shift_stream(const std::vector<Word>& words, int offset, const Word& fill)
{
    std::vector<Word> out(words.size() + 1);
    for (size_t w = 0; w < out.size(); ++w)
        for (int bit = 0; bit < 128; ++bit) {
            long long source = static_cast<long long>(w) * 128 + bit - offset;
            int value;
            if (source < 0 || source >= static_cast<long long>(words.size()) * 128)
                value = (fill[bit >> 3] >> (7 - (bit & 7))) & 1;
            else
                value = (words[source / 128][(source % 128) >> 3] >> (7 - (source & 7))) & 1;
            if (value)
                out[w][bit >> 3] |= static_cast<u8>(0x80 >> (bit & 7));
        }
    return out;
}

FrameAligner::FrameAligner(int oof_threshold) : miss_limit(5)
{
    set_threshold(oof_threshold);
}

void FrameAligner::set_threshold(int value)
{
    value &= 0xf;
    if (value)
        miss_limit = value;
}

void FrameAligner::reset()
{
    state = AlignState::hunt;
    offset = 0;
    misses = 0;
    count = 0;
    frame_origin = 0;
    have_previous = false;
}

AlignStep FrameAligner::push(const Word& word)
{
    AlignStep step;
    if (!have_previous) {
        previous = word;
        have_previous = true;
        return step;
    }

    std::uint64_t index = count++;
    step.valid = true;
    step.word = index;

    bool hunt_here = state == AlignState::hunt;

    if (state == AlignState::candidate && index == frame_origin + frame_words) {
        if (fas_at(previous, word, offset)) {
            state = AlignState::in_frame;
            frame_origin = index;
            misses = 0;
            step.frame_start = true;
            step.fas_match = true;
        } else {
            state = AlignState::hunt;
            hunt_here = true;
        }
    } else if (state == AlignState::in_frame && (index - frame_origin) % frame_words == 0) {
        step.frame_start = true;
        step.fas_match = fas_at(previous, word, offset);
        misses = step.fas_match ? 0 : misses + 1;
        if (misses >= miss_limit) {
            state = AlignState::hunt;
            step.lost_frame = true;
            hunt_here = true;
        }
    }

    if (hunt_here)
        for (int o = 0; o < 128; ++o)
            if (fas_at(previous, word, o)) {
                state = AlignState::candidate;
                offset = o;
                frame_origin = index;
                break;
            }

    step.state = state;
    step.in_frame = state == AlignState::in_frame;
    step.offset = offset;
    for (int bit = 0; bit < 128; ++bit)
        if (stream_bit(previous, word, offset + bit))
            step.aligned[bit >> 3] |= static_cast<u8>(0x80 >> (bit & 7));

    previous = word;
    return step;
}

Receiver::Receiver(int oof_threshold) : aligner(oof_threshold) {}

bool Receiver::push(const Word& word)
{
    AlignStep step = aligner.push(word);
    if (!step.valid)
        return false;
    lost_frames += step.lost_frame;
    if (!step.in_frame) {
        filled = -1;
        bip_monitor.reset();
        return false;
    }
    if (step.frame_start)
        filled = 0;
    if (filled < 0)
        return false;

    set_frame_word(assembly, filled++, step.aligned);
    if (filled < frame_words)
        return false;

    filled = -1;
    frame = rx_decode(assembly);
    bip = bip_monitor.push(frame.corrected);
    ++frames;
    return true;
}

Outcome classify(int injected, const CodewordReport& report)
{
    if (injected <= rs_t && !report.uncorrectable && report.corrected == injected)
        return Outcome::matched;
    if (injected > rs_t && report.uncorrectable)
        return Outcome::expected_uncorrectable;
    return Outcome::mismatched;
}

void AnalyzerCounters::count(const RxFrame& frame, const BipCheck& bip, std::uint8_t tcm_select)
{
    ++frames;
    for (int i = 0; i < frame_codewords; ++i) {
        const CodewordReport& report = frame.report[i];
        for (LaneCounters* counters : {&lane[i % word_bytes], &total}) {
            if (report.uncorrectable) {
                ++counters->uncorrectable;
                continue;
            }
            counters->corrected_symbols += report.corrected;
            counters->ones += report.ones;
            counters->zeros += report.zeros;
            ++counters->by_count[report.corrected];
        }
    }
    if (bip.valid) {
        sm_bip_errors += bip.sm_errors;
        pm_bip_errors += bip.pm_errors;
    }

    for (int level = 1; level <= tcm_levels; ++level) {
        const TcmCheck& check = bip.tcm[level - 1];
        if (!((tcm_select >> (level - 1)) & 1))
            continue;
        TcmCounters& counters = tcm[level - 1];
        if (check.compared) {
            counters.bip_errors += check.errors;
            counters.errored_frames += check.errors > 0;
        }
        counters.bei += bei_value(check.status);
        counters.biae_frames += biae(check.status);
    }
}

void AnalyzerCounters::account(const RxFrame& frame, const std::array<int, frame_codewords>& injected)
{
    for (int i = 0; i < frame_codewords; ++i) {
        std::uint64_t symbols = static_cast<std::uint64_t>(injected[i]);
        injected_symbols += symbols;
        switch (classify(injected[i], frame.report[i])) {
        case Outcome::matched:
            ++matched;
            matched_symbols += symbols;
            break;
        case Outcome::expected_uncorrectable:
            ++expected_uncorrectable;
            expected_uncorrectable_symbols += symbols;
            break;
        case Outcome::mismatched:
            ++mismatched;
            mismatched_symbols += symbols;
            break;
        case Outcome::not_accounted:
            ++not_accounted;
            not_accounted_symbols += symbols;
            break;
        }
    }
}

void BipAccounting::reset()
{
    table = {};
    totals = {};
}

void BipAccounting::write(int frame_mod4, int position, u8 mask, bool overwritten)
{
    Entry& entry = table[frame_mod4 & 3][position];
    if (entry.pending) {
        totals.not_compared += popcount8(entry.mask);
        totals.pending -= popcount8(entry.mask);
    }
    entry.mask = mask;
    entry.pending = true;
    entry.overwritten = overwritten;
    totals.injected += popcount8(mask);
    totals.pending += popcount8(mask);
}

void BipAccounting::read(int frame_mod4, const std::array<bool, bip_positions>& compared,
                         const std::array<u8, bip_positions>& difference)
{
    for (int position = 0; position < bip_positions; ++position) {
        Entry& entry = table[frame_mod4 & 3][position];
        u8 mask = entry.pending ? entry.mask : 0;
        std::uint64_t bits = popcount8(mask);
        totals.pending -= bits;
        entry.pending = false;

        if (!compared[position] || entry.overwritten) {
            totals.not_compared += bits;
        } else if (difference[position] == mask) {
            totals.matched += bits;
        } else {
            totals.mismatched += bits;
            ++totals.mismatched_positions;
        }
    }
}

void BipAccounting::clear()
{
    std::uint64_t pending = totals.pending;
    totals = {};
    totals.injected = pending;
    totals.pending = pending;
}

int trail_tti_row(int trail)
{
    if (trail == sm_trail)
        return sm_tti_row;
    if (trail == pm_trail)
        return pm_tti_row;
    return bip_position_row(trail);
}

int trail_tti_column(int trail)
{
    if (trail == sm_trail)
        return sm_tti_column;
    if (trail == pm_trail)
        return pm_tti_column;
    return tcm_tti_column(trail - 1);
}

void TrailTraceMonitor::reset()
{
    trace = {};
    in_sequence = false;
    position = 0;
}

void TrailTraceMonitor::push(const Frame& corrected, bool in_frame, u8 mfas)
{
    int slot = mfas & 63;
    bool follows = in_frame && in_sequence && slot == position;
    bool starts = in_frame && slot == 0 && !follows;
    bool take = follows || starts;

    for (int t = 0; t < trail_count; ++t) {
        TrailTrace& tti = trace[t];
        u8 received = corrected[byte_index(trail_tti_row(t), trail_tti_column(t))];
        tti.accepted_now = false;
        if (!take) {
            tti.matched = 0;
            tti.differs = false;
            tti.fresh = false;
            continue;
        }

        bool first = slot == 0;
        bool differs = (tti.differs && !first) || received != tti.candidate[slot];
        bool fresh = (tti.fresh && !first) || received != tti.accepted[slot];
        tti.candidate[slot] = received;
        if (starts)
            tti.matched = 0;

        if (follows && slot == tti_bytes - 1) {
            if (tti.matched == 0 || differs)
                tti.matched = 1;
            else if (tti.matched < tti_accept_count)
                ++tti.matched;
            tti.differs = false;
            tti.fresh = false;
            if (tti.matched == tti_accept_count) {
                tti.accepted = tti.candidate;
                tti.accepted_once = true;
                tti.accepted_now = true;
                tti.changed = tti.changed || fresh;
            }
        } else {
            tti.differs = differs;
            tti.fresh = fresh;
        }
    }

    in_sequence = take;
    position = take ? (slot + 1) & 63 : 0;
}

void TrailTraceMonitor::clear_changes(std::uint32_t bits)
{
    for (int t = 0; t < trail_count; ++t)
        if (bits & (1u << t))
            trace[t].changed = false;
}

std::uint32_t TrailTraceMonitor::accepted_now() const
{
    std::uint32_t bits = 0;
    for (int t = 0; t < trail_count; ++t)
        bits |= static_cast<std::uint32_t>(trace[t].accepted_now) << t;
    return bits;
}

std::uint32_t TrailTraceMonitor::trail_word(int trail, int index) const
{
    const TrailTrace& tti = trace[trail & 7];
    int b = (index & 15) * 4;
    return static_cast<std::uint32_t>(tti.accepted[b]) << 24 | static_cast<std::uint32_t>(tti.accepted[b + 1]) << 16 |
           static_cast<std::uint32_t>(tti.accepted[b + 2]) << 8 | tti.accepted[b + 3];
}

std::uint32_t TrailTraceMonitor::word(int index) const { return trail_word((index >> 4) & 1, index); }

std::uint32_t TrailTraceMonitor::status() const
{
    std::uint32_t value = 0;
    for (int t = 0; t < 2; ++t) {
        value |= static_cast<std::uint32_t>(trace[t].stable()) << t;
        value |= static_cast<std::uint32_t>(trace[t].accepted_once) << (2 + t);
        value |= static_cast<std::uint32_t>(trace[t].matched) << (4 + 2 * t);
    }
    value |= static_cast<std::uint32_t>(in_sequence) << 8;
    value |= static_cast<std::uint32_t>(position) << 16;
    return value;
}

std::uint32_t TrailTraceMonitor::tcm_status() const
{
    std::uint32_t value = 0;
    for (int level = 1; level <= tcm_levels; ++level) {
        const TrailTrace& tti = trace[tcm_trail(level)];
        value |= static_cast<std::uint32_t>(tti.stable()) << (level - 1);
        value |= static_cast<std::uint32_t>(tti.accepted_once) << (level + 7);
        value |= static_cast<std::uint32_t>(tti.matched) << (2 * level + 14);
    }
    return value;
}

std::uint32_t TrailTraceMonitor::change_flags() const
{
    std::uint32_t bits = 0;
    for (int t = 0; t < trail_count; ++t)
        bits |= static_cast<std::uint32_t>(trace[t].changed) << t;
    return bits;
}

std::uint32_t TrailTraceMonitor::read(std::uint32_t address) const
{
    if (address >= tti_base_address && address < tti_base_address + 32)
        return word(static_cast<int>(address - tti_base_address));
    if (address == tti_status_address)
        return status();
    if (address == tti_change_address)
        return change_flags();
    if (address == tti_tcm_status_address)
        return tcm_status();
    if (address >= tti_tcm_base_address && address < tti_tcm_base_address + 16 * tcm_levels) {
        int offset = static_cast<int>(address - tti_tcm_base_address);
        return trail_word(tcm_trail(offset / 16 + 1), offset % 16);
    }
    return 0;
}

TrailFrame trail_frame(const Frame& corrected, const BipCheck& bip)
{
    TrailFrame frame;
    frame.status[sm_trail] = corrected[byte_index(sm_status_row, sm_status_column)];
    frame.status[pm_trail] = corrected[byte_index(pm_status_row, pm_status_column)];
    frame.errored[sm_trail] = bip.valid && bip.sm_errors > 0;
    frame.errored[pm_trail] = bip.valid && bip.pm_errors > 0;
    for (int level = 1; level <= tcm_levels; ++level) {
        const TcmCheck& check = bip.tcm[level - 1];
        frame.status[tcm_trail(level)] = check.status;
        frame.errored[tcm_trail(level)] = check.compared && check.errors > 0;
    }
    return frame;
}

void FrameFilter::step(bool input, int frames)
{
    if (input == state) {
        run = 0;
        return;
    }
    if (++run >= frames) {
        state = input;
        run = 0;
    }
}

void LomFilter::reset()
{
    count = 0;
    state = false;
}

bool LomFilter::clock(bool locked)
{
    if (locked != state) {
        count = 0;
        return state;
    }
    if (++count >= limit) {
        state = !state;
        count = 0;
    }
    return state;
}

bool LomFilter::advance(bool locked, std::uint64_t clocks)
{
    while (clocks > 0) {
        if (locked != state) {
            count = 0;
            return state;
        }
        std::uint64_t step = std::min<std::uint64_t>(clocks, limit - count);
        clocks -= step;
        count += static_cast<std::uint32_t>(step);
        if (count >= limit) {
            state = !state;
            count = 0;
        }
    }
    return state;
}

std::array<std::uint32_t, trail_count> DefectMonitor::filled_deg()
{
    std::array<std::uint32_t, trail_count> values{};
    values.fill(deg_ctrl_reset);
    return values;
}

void DefectMonitor::reset()
{
    trail = {};
    los = lof = lom = false;
    select_bits = 0;
    tim_settings = {};
    deg_settings = filled_deg();
    latches = {};
    accepted = {};
    accepted_once = {};
}

bool DefectMonitor::monitored(int index) const
{
    return index < tcm_trail(1) || ((select_bits >> (index - tcm_trail(1))) & 1);
}

bool DefectMonitor::held(int index) const
{
    int stat = trail[index].stat;
    if (index == sm_trail)
        return false;
    bool maintenance = stat == stat_ais || stat == stat_oci || stat == stat_lck;
    return maintenance || (index >= tcm_trail(1) && stat == stat_ltc);
}

bool DefectMonitor::tsf(int index) const
{
    if (!monitored(index))
        return false;
    const TrailState& state = trail[index];
    bool tim = state.tim && (tim_settings[index] & 0x10);
    if (index == sm_trail)
        return los || lof || lom || tim;
    return tsf(sm_trail) || held(index) || tim;
}

std::uint32_t DefectMonitor::defects(int index) const
{
    bool path = index != sm_trail;
    if (!monitored(index))
        return path ? static_cast<std::uint32_t>(stat_normal) << 16 : 0;

    const TrailState& state = trail[index];
    bool tcm = index >= tcm_trail(1);
    std::uint32_t value = defect_monitored;
    value |= tsf(index) ? defect_tsf : 0;
    if (path) {
        value |= state.stat == stat_ais ? defect_ais : 0;
        value |= state.stat == stat_oci ? defect_oci : 0;
        value |= state.stat == stat_lck ? defect_lck : 0;
        value |= static_cast<std::uint32_t>(state.stat) << 16;
    }
    if (tcm) {
        value |= state.stat == stat_ltc ? defect_ltc : 0;
        value |= state.stat == stat_iae ? defect_iae : 0;
    }
    value |= index == sm_trail && state.iae.state ? defect_iae : 0;
    value |= state.bdi.state ? defect_bdi : 0;
    value |= index != pm_trail && state.biae.state ? defect_biae : 0;
    value |= state.tim ? defect_tim : 0;
    value |= state.deg ? defect_deg : 0;
    if (index == sm_trail) {
        value |= los ? defect_los : 0;
        value |= lof ? defect_lof : 0;
        value |= lom ? defect_lom : 0;
    }
    return value;
}

std::uint8_t DefectMonitor::tsf_bits() const
{
    std::uint8_t bits = 0;
    for (int t = 0; t < trail_count; ++t)
        bits |= static_cast<std::uint8_t>(tsf(t) << t);
    return bits;
}

std::uint8_t DefectMonitor::bdi_bits() const
{
    std::uint8_t bits = 0;
    for (int t = 0; t < trail_count; ++t)
        bits |= static_cast<std::uint8_t>((monitored(t) && trail[t].bdi.state) << t);
    return bits;
}

std::uint8_t DefectMonitor::monitored_bits() const
{
    std::uint8_t bits = 0;
    for (int t = 0; t < trail_count; ++t)
        bits |= static_cast<std::uint8_t>(monitored(t) << t);
    return bits;
}

// tsf that rises between frames (los, lof, lom, a dTIM evaluation) clears
// dBDI and dBIAE at once, so no far-end defect second is kept under it
void DefectMonitor::refresh()
{
    for (int t = 0; t < trail_count; ++t)
        if (tsf(t)) {
            trail[t].bdi = FrameFilter{};
            trail[t].biae = FrameFilter{};
        }
    for (int t = 0; t < trail_count; ++t)
        latches[t] |= defects(t) & defect_latch_bits;
}

void DefectMonitor::select(std::uint8_t tcm_select)
{
    select_bits = tcm_select & 0x3f;
    for (int t = tcm_trail(1); t < trail_count; ++t)
        if (!monitored(t))
            trail[t] = TrailState{};
    refresh();
}

void DefectMonitor::alarms(bool line_down, bool frame_lost, bool multiframe_lost)
{
    los = line_down;
    lof = frame_lost;
    lom = multiframe_lost;
    refresh();
}

FramePrimitives DefectMonitor::step(const TrailFrame& frame, std::uint8_t frame_select)
{
    // stat acceptance and sm iae, with the dTIM hold of a maintenance or ltc state
    for (int t = 0; t < trail_count; ++t) {
        if (!monitored(t))
            continue;
        TrailState& state = trail[t];
        u8 status = frame.status[t];
        if (t == sm_trail) {
            state.iae.step((status >> 2) & 1, iae_frames);
            continue;
        }
        int stat = status_stat(status);
        state.stat_run = stat == state.stat_value && state.stat_run > 0 ? std::min(state.stat_run + 1, stat_frames) : 1;
        state.stat_value = stat;
        if (state.stat_run == stat_frames)
            state.stat = stat;
        if (held(t)) {
            state.tim = false;
            state.tim_wait = true;
        }
    }

    // bdi and biae, cleared with their runs while the trail has tsf
    for (int t = 0; t < trail_count; ++t) {
        if (!monitored(t))
            continue;
        TrailState& state = trail[t];
        if (tsf(t)) {
            state.bdi = FrameFilter{};
            state.biae = FrameFilter{};
            continue;
        }
        state.bdi.step(status_bdi(frame.status[t]), bdi_frames);
        if (t != pm_trail)
            state.biae.step(biae(frame.status[t]), biae_frames);
    }

    FramePrimitives primitives;
    for (int t = 0; t < trail_count; ++t) {
        bool counted = t < tcm_trail(1) || ((frame_select >> (t - tcm_trail(1))) & 1);
        if (!counted)
            continue;
        bool own_iae = t == sm_trail ? trail[t].iae.state : t != pm_trail && monitored(t) && trail[t].stat == stat_iae;
        primitives.near_end[t] = frame.errored[t] && !own_iae;
        primitives.far_end[t] = bei_value(frame.status[t]) > 0 && !tsf(t);
    }
    refresh();
    return primitives;
}

void DefectMonitor::evaluate_tim(int index)
{
    int mode = tim_settings[index] & 3;
    bool mismatch = false;
    for (int b = 0; b < 32; ++b) {
        bool compared = b < 16 ? mode & 1 : mode & 2;
        mismatch = mismatch || (compared && accepted[index][b] != expected[index][b]);
    }
    trail[index].tim = mismatch;
}

void DefectMonitor::tti_accepted(int index, const std::array<u8, tti_bytes>& bytes)
{
    accepted[index] = bytes;
    accepted_once[index] = true;
    if (!monitored(index))
        return;
    TrailState& state = trail[index];
    if (held(index)) {
        state.tim = false;
        state.tim_wait = true;
    } else {
        state.tim_wait = false;
        evaluate_tim(index);
    }
    refresh();
}

void DefectMonitor::tim_ctrl_written(int index, std::uint32_t value)
{
    tim_settings[index] = value & 0x13;
    if (monitored(index) && accepted_once[index] && !held(index) && !trail[index].tim_wait)
        evaluate_tim(index);
    refresh();
}

void DefectMonitor::deg_ctrl_written(int index, std::uint32_t value)
{
    if ((value >> 16) & 0xf)
        deg_settings[index] = value & 0x000fffff;
}

void DefectMonitor::clear_latch(int index, std::uint32_t bits)
{
    latches[index] &= ~(bits & defect_latch_bits) | (defects(index) & defect_latch_bits);
}

void DefectMonitor::close(const PmRecord& record)
{
    for (int t = 0; t < trail_count; ++t) {
        TrailState& state = trail[t];
        std::uint32_t threshold = deg_settings[t] & 0xffff;
        int intervals = static_cast<int>((deg_settings[t] >> 16) & 0xf);
        if (!monitored(t) || threshold == 0) {
            state.deg = false;
            state.bad_run = 0;
            state.good_run = 0;
            continue;
        }
        if (!((record.monitored >> t) & 1) || ((record.near_defect >> t) & 1))
            continue;
        if (record.near_blocks[t] >= threshold) {
            state.bad_run = std::min(state.bad_run + 1, 15);
            state.good_run = 0;
            if (state.bad_run >= intervals)
                state.deg = true;
        } else {
            state.good_run = std::min(state.good_run + 1, 15);
            state.bad_run = 0;
            if (state.good_run >= intervals)
                state.deg = false;
        }
    }
    refresh();
}

void DefectMonitor::write(std::uint32_t address, std::uint32_t value)
{
    int index = static_cast<int>(address & 7);
    if (address >= defect_latch_address && address < defect_latch_address + trail_count)
        clear_latch(index, value);
    else if (address >= tim_ctrl_address && address < tim_ctrl_address + trail_count)
        tim_ctrl_written(index, value);
    else if (address >= deg_ctrl_address && address < deg_ctrl_address + trail_count)
        deg_ctrl_written(index, value);
    else if (address >= exp_tti_address && address < exp_tti_address + 16 * trail_count) {
        int offset = static_cast<int>(address - exp_tti_address);
        auto& bytes = expected[offset / 16];
        for (int b = 0; b < 4; ++b)
            bytes[(offset % 16) * 4 + b] = static_cast<u8>(value >> (24 - 8 * b));
    }
}

std::uint32_t DefectMonitor::read(std::uint32_t address) const
{
    int index = static_cast<int>(address & 7);
    if (address >= defects_address && address < defects_address + trail_count)
        return defects(index);
    if (address >= defect_latch_address && address < defect_latch_address + trail_count)
        return latches[index];
    if (address >= tim_ctrl_address && address < tim_ctrl_address + trail_count)
        return tim_settings[index];
    if (address >= deg_ctrl_address && address < deg_ctrl_address + trail_count)
        return deg_settings[index];
    if (address >= exp_tti_address && address < exp_tti_address + 16 * trail_count) {
        int offset = static_cast<int>(address - exp_tti_address);
        const auto& bytes = expected[offset / 16];
        int b = (offset % 16) * 4;
        return static_cast<std::uint32_t>(bytes[b]) << 24 | static_cast<std::uint32_t>(bytes[b + 1]) << 16 |
               static_cast<std::uint32_t>(bytes[b + 2]) << 8 | bytes[b + 3];
    }
    return 0;
}

namespace {

void add_saturated(std::uint32_t& field, std::uint64_t amount, int width)
{
    std::uint64_t limit = (1ull << width) - 1;
    field = static_cast<std::uint32_t>(std::min<std::uint64_t>(field + amount, limit));
}

}

std::array<std::uint32_t, pm_record_words> PmRecord::words() const
{
    std::array<std::uint32_t, pm_record_words> out{};
    out[0] = interval;
    out[1] = row_stamp;
    out[2] = (frames & 0xffff) | static_cast<std::uint32_t>(host_close) << 16;
    out[3] = corrected_symbols;
    out[4] = corrected_bits;
    out[5] = corrected_codewords;
    out[6] = uncorrectable_codewords;
    out[7] = near_defect | static_cast<std::uint32_t>(far_defect) << 8 | static_cast<std::uint32_t>(monitored) << 16;
    for (int t = 0; t < trail_count; ++t)
        out[8 + t] = (near_blocks[t] & 0xffff) | (far_blocks[t] & 0xffff) << 16;
    return out;
}

PmRecord PmRecord::from_words(const std::array<std::uint32_t, pm_record_words>& words)
{
    PmRecord record;
    record.interval = words[0];
    record.row_stamp = words[1];
    record.frames = words[2] & 0xffff;
    record.host_close = (words[2] >> 16) & 1;
    record.corrected_symbols = words[3] & ((1u << pm_symbols_width) - 1);
    record.corrected_bits = words[4] & ((1u << pm_bits_width) - 1);
    record.corrected_codewords = words[5] & ((1u << pm_codewords_width) - 1);
    record.uncorrectable_codewords = words[6] & ((1u << pm_codewords_width) - 1);
    record.near_defect = static_cast<std::uint8_t>(words[7]);
    record.far_defect = static_cast<std::uint8_t>(words[7] >> 8);
    record.monitored = static_cast<std::uint8_t>(words[7] >> 16);
    for (int t = 0; t < trail_count; ++t) {
        record.near_blocks[t] = words[8 + t] & 0xffff;
        record.far_blocks[t] = words[8 + t] >> 16;
    }
    return record;
}

void PmMonitor::reset()
{
    next_interval = 0;
    written = 0;
    tsf_now = 0;
    bdi_now = 0;
    monitored_now = 0x03;
    restart();
}

void PmMonitor::restart()
{
    current = PmRecord{};
    current.interval = next_interval;
    current.near_defect = tsf_now;
    current.far_defect = bdi_now;
    current.monitored = monitored_now;
}

void PmMonitor::row_report(const CodewordReport* lanes, int count)
{
    for (int i = 0; i < count; ++i) {
        const CodewordReport& report = lanes[i];
        if (report.uncorrectable) {
            add_saturated(current.uncorrectable_codewords, 1, pm_codewords_width);
            continue;
        }
        add_saturated(current.corrected_symbols, static_cast<std::uint64_t>(report.corrected), pm_symbols_width);
        add_saturated(current.corrected_bits, static_cast<std::uint64_t>(report.ones + report.zeros), pm_bits_width);
        add_saturated(current.corrected_codewords, report.corrected > 0, pm_codewords_width);
    }
}

void PmMonitor::row_report(const RxFrame& frame, int row)
{
    row_report(&frame.report[codeword_index(row, 0)], word_bytes);
}

void PmMonitor::frame_end(const FramePrimitives& primitives)
{
    add_saturated(current.frames, 1, pm_frames_width);
    for (int t = 0; t < trail_count; ++t) {
        add_saturated(current.near_blocks[t], primitives.near_end[t], pm_blocks_width);
        add_saturated(current.far_blocks[t], primitives.far_end[t], pm_blocks_width);
    }
}

void PmMonitor::defects(std::uint8_t tsf, std::uint8_t bdi, std::uint8_t monitored)
{
    tsf_now = tsf;
    bdi_now = bdi;
    monitored_now = monitored;
    current.near_defect |= tsf;
    current.far_defect |= bdi;
    current.monitored &= monitored;
}

void PmMonitor::defects(const DefectMonitor& monitor)
{
    defects(monitor.tsf_bits(), monitor.bdi_bits(), monitor.monitored_bits());
}

PmRecord PmMonitor::close(std::uint32_t row_stamp, bool host_close)
{
    PmRecord record = current;
    record.row_stamp = row_stamp;
    record.host_close = host_close;
    ring[record.interval & (pm_ring_records - 1)] = record;
    ++written;
    ++next_interval;
    restart();
    return record;
}

std::uint32_t PmMonitor::read(std::uint32_t address) const
{
    if (address == pm_seconds_address)
        return written;
    if (address >= pm_record_address && address < pm_record_address + pm_record_words * pm_ring_records) {
        std::uint32_t offset = address - pm_record_address;
        return ring[offset / pm_record_words].words()[offset % pm_record_words];
    }
    return 0;
}

void PmTimer::reset()
{
    setting = reset_value;
    length = reset_value;
    elapsed = 0;
    write_left = 0;
    pending = false;
    pending_host = false;
    counted = 0;
}

void PmTimer::write_period(std::uint32_t value)
{
    if (value >= pm_period_min && value <= pm_period_max)
        setting = value;
}

PmCloseStep PmTimer::clock(bool host_close)
{
    PmCloseStep step;
    bool expired = elapsed >= length;
    if (write_left > 0) {
        pending = pending || expired || host_close;
        pending_host = pending_host || host_close;
        if (--write_left == 0)
            ++counted;
        ++elapsed;
        return step;
    }

    if (expired || host_close || pending) {
        step.close = true;
        step.host = host_close || pending_host;
        pending = false;
        pending_host = false;
        write_left = pm_write_clocks;
        length = setting;
        elapsed = 0;
    }
    ++elapsed;
    return step;
}

void TrailMonitor::reset()
{
    defect.reset();
    pm.reset();
}

void TrailMonitor::select(std::uint8_t tcm_select)
{
    defect.select(tcm_select);
    pm.defects(defect);
}

void TrailMonitor::alarms(bool los, bool lof, bool lom)
{
    defect.alarms(los, lof, lom);
    pm.defects(defect);
}

void TrailMonitor::row_report(const RxFrame& frame, int row) { pm.row_report(frame, row); }

FramePrimitives TrailMonitor::frame_end(const TrailFrame& frame, std::uint8_t frame_select)
{
    FramePrimitives primitives = defect.step(frame, frame_select);
    pm.defects(defect);
    pm.frame_end(primitives);
    return primitives;
}

void TrailMonitor::tti_accepted(std::uint32_t trails, const TrailTraceMonitor& traces)
{
    for (int t = 0; t < trail_count; ++t)
        if ((trails >> t) & 1)
            defect.tti_accepted(t, traces.trace[t].accepted);
    pm.defects(defect);
}

void TrailMonitor::write(std::uint32_t address, std::uint32_t value)
{
    defect.write(address, value);
    pm.defects(defect);
}

std::uint32_t TrailMonitor::read(std::uint32_t address) const
{
    if (address == pm_seconds_address || address >= pm_record_address)
        return pm.read(address);
    return defect.read(address);
}

PmRecord TrailMonitor::close(std::uint32_t row_stamp, bool host_close)
{
    PmRecord record = pm.close(row_stamp, host_close);
    defect.close(record);
    pm.defects(defect);
    return record;
}

bool pm_record_intact(std::uint32_t record, std::uint32_t n2) { return n2 - record <= 63; }

PmReadOutcome pm_read_outcome(std::uint32_t last, std::uint32_t n1, std::uint32_t n2)
{
    PmReadOutcome outcome;
    std::uint32_t behind = n1 - last;
    outcome.count = std::min<std::uint32_t>(behind, pm_ring_records);
    outcome.first = n1 - outcome.count;
    outcome.lost = behind - outcome.count;

    std::uint32_t torn = 0;
    while (torn < outcome.count && !pm_record_intact(outcome.first + torn, n2))
        ++torn;
    outcome.first_intact = outcome.first + torn;
    outcome.intact = outcome.count - torn;
    outcome.lost += torn;
    return outcome;
}

MeasureFrame measure_frame(const Frame& corrected, bool in_frame, std::uint64_t stamp,
                           const std::array<std::uint32_t, trail_count>& defects)
{
    MeasureFrame frame;
    frame.stamp = stamp;
    frame.in_frame = in_frame;
    frame.mfas = corrected[byte_index(1, mfas_column)];
    frame.dm_byte = corrected[byte_index(dm_row, dm_column)];
    for (int b = 0; b < 4; ++b)
        frame.aps = frame.aps << 8 | corrected[byte_index(aps_row, aps_column + b)];
    frame.status[sm_trail] = corrected[byte_index(sm_status_row, sm_status_column)];
    frame.status[pm_trail] = corrected[byte_index(pm_status_row, pm_status_column)];
    for (int level = 1; level <= tcm_levels; ++level)
        frame.status[tcm_trail(level)] = corrected[byte_index(bip_position_row(level + 1), tcm_status_column(level))];
    frame.defects = defects;
    return frame;
}

MeasureFrame measure_frame(const Frame& corrected, bool in_frame, std::uint64_t stamp, const DefectMonitor& monitor)
{
    std::array<std::uint32_t, trail_count> defects{};
    for (int t = 0; t < trail_count; ++t)
        defects[t] = monitor.defects(t);
    return measure_frame(corrected, in_frame, stamp, defects);
}

bool maintenance_stat(int trail, u8 status)
{
    int stat = status_stat(status);
    return stat == stat_ais || stat == stat_oci || stat == stat_lck || (trail >= tcm_trail(1) && stat == stat_ltc);
}

bool dm_taken(const MeasureFrame& frame, int trail)
{
    return frame.in_frame && !(frame.defects[trail] & defect_tsf) && !maintenance_stat(trail, frame.status[trail]);
}

void DelayMonitor::reset() { *this = DelayMonitor{}; }

int DelayMonitor::mode(int index) const
{
    int value = static_cast<int>((mode_bits >> (2 * index)) & 3);
    return value == 3 ? dm_mode_template : value;
}

std::uint8_t DelayMonitor::override_bits() const
{
    std::uint8_t bits = 0;
    for (int t = dm_first_trail; t < trail_count; ++t)
        if (mode(t) != dm_mode_template)
            bits |= static_cast<std::uint8_t>(1u << (t - 1));
    return bits;
}

// a template trail offers its generated bit too, which the generator ignores
std::uint8_t DelayMonitor::value_bits() const
{
    std::uint8_t bits = 0;
    for (int t = dm_first_trail; t < trail_count; ++t) {
        std::uint8_t source = mode(t) == dm_mode_responder ? last_taken : generated;
        bits |= static_cast<std::uint8_t>(source & (1u << (t - 1)));
    }
    return bits;
}

u8 DelayMonitor::sent_byte(u8 template_byte) const
{
    std::uint8_t override = override_bits();
    std::uint8_t value = value_bits();
    u8 byte = template_byte;
    for (int t = dm_first_trail; t < trail_count; ++t) {
        if (!((override >> (t - 1)) & 1))
            continue;
        int mask = 1 << dm_bit(t);
        byte = static_cast<u8>((byte & ~mask) | (((value >> (t - 1)) & 1) ? mask : 0));
    }
    return byte;
}

bool DelayMonitor::loop_closed(int index) const
{
    if (index < dm_first_trail || index >= trail_count || taken[index] < 3)
        return false;
    return history[index] == (((value_bits() >> (index - 1)) & 1) ? 7 : 0);
}

std::uint32_t DelayMonitor::bits() const
{
    std::uint8_t offered = value_bits();
    std::uint32_t value = 0;
    for (int t = dm_first_trail; t < trail_count; ++t) {
        value |= static_cast<std::uint32_t>((offered >> (t - 1)) & 1) << t;
        value |= static_cast<std::uint32_t>((last_taken >> (t - 1)) & 1) << (t + 8);
        value |= static_cast<std::uint32_t>(loop_closed(t)) << (t + 16);
    }
    return value;
}

DelayMonitor::Inputs& DelayMonitor::at(std::uint64_t time)
{
    if (open && time != clock)
        close();
    if (!open) {
        open = true;
        clock = time;
        inputs = Inputs{};
    }
    return inputs;
}

void DelayMonitor::advance(std::uint64_t time)
{
    if (open && clock < time)
        close();
}

void DelayMonitor::write_mode(std::uint64_t time, std::uint32_t value)
{
    Inputs& in = at(time);
    in.mode = true;
    in.mode_value = value;
}

void DelayMonitor::write_timeout(std::uint64_t time, std::uint32_t value)
{
    Inputs& in = at(time);
    in.timeout = true;
    in.timeout_value = value;
}

void DelayMonitor::start(std::uint64_t time, std::uint32_t value)
{
    Inputs& in = at(time);
    in.start = true;
    in.start_value = value;
}

void DelayMonitor::tx_frame(std::uint64_t time, bool maintenance)
{
    Inputs& in = at(time);
    in.tx = true;
    in.maintenance = maintenance;
}

void DelayMonitor::rx_frame(std::uint64_t time, const MeasureFrame& frame)
{
    Inputs& in = at(time);
    in.rx = true;
    in.frame = frame;
}

void DelayMonitor::line_break(std::uint64_t time) { at(time).line_break = true; }

namespace {

// endings of one clock, the first of this order is taken
int ending_rank(std::uint32_t outcome)
{
    switch (outcome) {
    case dm_aborted:
        return 0;
    case dm_invalid:
        return 1;
    case dm_valid:
        return 2;
    case dm_timed_out:
        return 3;
    default:
        return 4;
    }
}

}

// one clock: the endings of a running measurement, the inversion at frame
// F, the start request against the state at the start of the clock, then
// the taken bits and the register writes
void DelayMonitor::close()
{
    open = false;
    const Inputs& in = inputs;
    bool was_running = running();
    bool maintenance = in.tx ? in.maintenance : maintenance_now;
    std::uint32_t ending = 0;
    std::uint64_t result_delay = 0;
    std::uint32_t result_frames = 0;
    auto take = [&ending](std::uint32_t outcome) {
        if (ending_rank(outcome) < ending_rank(ending))
            ending = outcome;
    };

    if (was_running) {
        if (in.tx && in.maintenance)
            take(dm_aborted);
        if (in.line_break)
            take(dm_invalid);
        if (in.mode) {
            int value = static_cast<int>((in.mode_value >> (2 * trail)) & 3);
            if (value != dm_mode_originator)
                take(dm_invalid);
        }
        const MeasureFrame& frame = in.frame;
        if (in.rx && stamped && frame.stamp > tx_stamp) {
            int bit = (frame.dm_byte >> dm_bit(trail)) & 1;
            if (!dm_taken(frame, trail) || status_bdi(frame.status[trail])) {
                take(dm_invalid);
            } else if (bit != ((generated >> (trail - 1)) & 1)) {
                run = 0;
                ++rx_frames;
            } else {
                ++rx_frames;
                if (run++ == 0) {
                    run_stamp = frame.stamp;
                    run_frames = rx_frames;
                }
                if (run == 3) {
                    result_delay = std::min<std::uint64_t>(run_stamp - tx_stamp, 0xffffffffu);
                    result_frames = run_frames;
                    take(dm_valid);
                }
            }
        }
        if (in.tx && !stamped) {
            stamped = true;
            tx_stamp = clock;
            tx_frames = 0;
            rx_frames = 0;
            run = 0;
            generated ^= static_cast<std::uint8_t>(1u << (trail - 1));
        } else if (in.tx && ++tx_frames >= timeout_run) {
            take(dm_timed_out);
        }
    }

    if (ending) {
        status_bits = (status_bits & ~dm_running) | ending;
        if (ending == dm_valid) {
            delay_clocks = static_cast<std::uint32_t>(result_delay);
            delay_frames = result_frames;
        }
        stamped = false;
    }

    // a request in the clock of an ending sees the measurement running and clears its bit
    if (in.start) {
        int requested = static_cast<int>(in.start_value & 7);
        status_bits &= ~dm_result_bits;
        if (requested < dm_first_trail || mode(requested) != dm_mode_originator || maintenance) {
            status_bits |= dm_refused;
        } else if (was_running) {
            status_bits |= dm_busy;
        } else if (!loop_closed(requested)) {
            status_bits |= dm_loop_open;
        } else {
            std::uint32_t starts = ((status_bits >> 16) + 1) & 0xffff;
            status_bits = dm_running | static_cast<std::uint32_t>(requested) << 8 | starts << 16;
            trail = requested;
            timeout_run = timeout_frames;
            stamped = false;
            run = 0;
        }
    }

    if (in.rx)
        for (int t = dm_first_trail; t < trail_count; ++t) {
            if (!dm_taken(in.frame, t))
                continue;
            unsigned received = (in.frame.dm_byte >> dm_bit(t)) & 1;
            last_taken = static_cast<std::uint8_t>((last_taken & ~(1u << (t - 1))) | received << (t - 1));
            history[t] = static_cast<std::uint8_t>((history[t] << 1 | received) & 7);
            taken[t] = std::min(taken[t] + 1, 3);
        }
    if (in.mode)
        mode_bits = in.mode_value & 0xfffc;
    if (in.timeout && in.timeout_value != 0 && in.timeout_value <= 0xffffff)
        timeout_frames = in.timeout_value;
    maintenance_now = maintenance;
}

std::uint32_t DelayMonitor::read(std::uint32_t address) const
{
    switch (address) {
    case dm_mode_address:
        return mode_bits;
    case dm_status_address:
        return status_bits;
    case dm_delay_address:
        return delay_clocks;
    case dm_frames_address:
        return delay_frames;
    case dm_timeout_address:
        return timeout_frames;
    case dm_bits_address:
        return bits();
    default:
        return 0;
    }
}

void DisruptionMonitor::reset()
{
    separation_clocks = separation_reset;
    select_bits = 0x03;
    raw_now = 0;
    processed = 0;
    active = false;
    first = last = clear_run = 0;
    ended = false;
    current = {};
    copy = {};
    events.clear();
    settings.clear();
}

void DisruptionMonitor::finish(std::uint64_t clock)
{
    std::uint64_t duration = (last + 1 - first) & time_mask;
    ++current.count;
    current.last = duration;
    current.shortest = current.shortest == 0 ? duration : std::min(current.shortest, duration);
    current.longest = std::max(current.longest, duration);
    current.total = std::min(current.total + duration, time_mask);
    ended = true;
    active = false;
    clear_run = 0;
    events.push_back({true, clock, (last + 1) & time_mask, current.count});
}

// clocks up to time - 1, in spans over which the inputs hold
void DisruptionMonitor::run(std::uint64_t time)
{
    while (processed < time) {
        for (auto setting = settings.begin(); setting != settings.end();) {
            if (setting->time > processed) {
                ++setting;
                continue;
            }
            if (setting->select)
                select_bits = setting->value;
            else
                separation_clocks = setting->value;
            setting = settings.erase(setting);
        }
        std::uint64_t until = time;
        for (const Setting& setting : settings)
            until = std::min(until, setting.time);

        std::uint8_t asserted_now = asserted();
        while (processed < until) {
            if (asserted_now) {
                if (!active) {
                    active = true;
                    first = processed;
                    events.push_back({false, processed, processed, asserted_now});
                }
                last = until - 1;
                clear_run = 0;
                processed = until;
            } else if (active) {
                std::uint64_t needed = clear_run >= separation_clocks ? 1 : separation_clocks - clear_run;
                if (needed <= until - processed) {
                    processed += needed;
                    finish(processed - 1);
                } else {
                    clear_run += until - processed;
                    processed = until;
                }
            } else {
                processed = until;
            }
        }
    }
}

void DisruptionMonitor::advance(std::uint64_t time)
{
    if (time > processed)
        run(time);
}

void DisruptionMonitor::sources(std::uint64_t time, std::uint8_t raw)
{
    advance(time);
    raw_now = raw & 0x1f;
}

void DisruptionMonitor::write_select(std::uint64_t time, std::uint32_t value)
{
    if (time <= processed)
        select_bits = value & 0x1f;
    else
        settings.push_back({time, true, value & 0x1f});
}

void DisruptionMonitor::write_separation(std::uint64_t time, std::uint32_t value)
{
    if (!value)
        return;
    if (time <= processed)
        separation_clocks = value;
    else
        settings.push_back({time, false, value});
}

void DisruptionMonitor::command(std::uint64_t time, std::uint32_t value)
{
    advance(time);
    if (value & 1) {
        copy = current;
        ended = false;
    }
    if (value & 2)
        current = {};
}

std::vector<DisruptionEvent> DisruptionMonitor::take_events()
{
    std::vector<DisruptionEvent> out;
    out.swap(events);
    return out;
}

std::uint32_t DisruptionMonitor::status() const
{
    return static_cast<std::uint32_t>(active) | static_cast<std::uint32_t>(ended) << 1 |
           static_cast<std::uint32_t>(asserted()) << 8;
}

std::uint32_t DisruptionMonitor::read(std::uint32_t address) const
{
    auto low = [](std::uint64_t value) { return static_cast<std::uint32_t>(value); };
    auto high = [](std::uint64_t value) { return static_cast<std::uint32_t>(value >> 32) & 0xffff; };
    switch (address) {
    case sdt_source_address:
        return select_bits;
    case sdt_separation_address:
        return separation_clocks;
    case sdt_status_address:
        return status();
    case sdt_count_address:
        return copy.count;
    case sdt_last_address:
        return low(copy.last);
    case sdt_last_address + 1:
        return high(copy.last);
    case sdt_shortest_address:
        return low(copy.shortest);
    case sdt_shortest_address + 1:
        return high(copy.shortest);
    case sdt_longest_address:
        return low(copy.longest);
    case sdt_longest_address + 1:
        return high(copy.longest);
    case sdt_total_address:
        return low(copy.total);
    case sdt_total_address + 1:
        return high(copy.total);
    default:
        return 0;
    }
}

bool aps_hold(const std::array<std::uint32_t, trail_count>& defects)
{
    return (defects[sm_trail] & defect_tsf) || (defects[pm_trail] & (defect_ais | defect_oci | defect_lck));
}

void ApsMonitor::reset() { *this = ApsMonitor{}; }

// the start of a hold empties the run of every level
void ApsMonitor::defects(const std::array<std::uint32_t, trail_count>& words)
{
    bool now = aps_hold(words);
    if (now && !hold)
        matched.fill(0);
    hold = now;
}

// a frame out of frame or in a hold empties the run of every level, and one
// whose own PM STAT is a maintenance signal the run of its level
int ApsMonitor::frame(std::uint64_t time, const MeasureFrame& frame)
{
    int level = frame.mfas & 7;
    if (!frame.in_frame || aps_hold(frame.defects)) {
        matched.fill(0);
        return -1;
    }
    if (maintenance_stat(pm_trail, frame.status[pm_trail])) {
        matched[level] = 0;
        return -1;
    }
    if (matched[level] > 0 && frame.aps == candidate[level]) {
        matched[level] = std::min(matched[level] + 1, 3);
    } else {
        candidate[level] = frame.aps;
        matched[level] = 1;
    }
    if (matched[level] < 3)
        return -1;
    once |= 1u << level;
    if (value[level] == candidate[level])
        return -1;
    value[level] = candidate[level];
    changes |= 1u << level;
    changed_at[level] = time;
    return level;
}

void ApsMonitor::clear_changes(std::uint64_t time, std::uint32_t bits)
{
    for (int level = 0; level < aps_levels; ++level)
        if (((bits >> level) & 1) && changed_at[level] != time)
            changes &= ~(1u << level);
}

std::uint32_t ApsMonitor::status() const { return once | (hold ? 0xff00u : 0u); }

std::uint32_t ApsMonitor::read(std::uint32_t address) const
{
    if (address == aps_change_address)
        return changes;
    if (address == aps_status_address)
        return status();
    if (address >= aps_rx_address && address < aps_rx_address + aps_levels)
        return value[address - aps_rx_address];
    return 0;
}

std::array<std::uint32_t, event_entry_words> EventEntry::words() const
{
    std::array<std::uint32_t, event_entry_words> out{};
    out[0] = static_cast<std::uint32_t>(stamp);
    out[1] = static_cast<std::uint32_t>(merged) << 31 | static_cast<std::uint32_t>(type & 0xf) << 24 |
             static_cast<std::uint32_t>(source & 7) << 16 | (static_cast<std::uint32_t>(stamp >> 32) & 0xffff);
    out[2] = data;
    return out;
}

void EventLog::reset()
{
    source = {};
    waiting = 0;
    processed = 0;
    entries = 0;
    merge_count = 0;
    ring = {};
    recent.clear();
    reads.clear();
    queued.clear();
}

// one clock: the write of an entry pending before it, then the events of the clock
void EventLog::advance(std::uint64_t time)
{
    while (processed < time) {
        bool events_now = !queued.empty() && queued.front().time <= processed;
        if (!waiting && !events_now) {
            std::uint64_t next = queued.empty() ? time : std::min(time, queued.front().time);
            processed = std::max(processed + 1, next);
            continue;
        }

        int slot = static_cast<int>(entries & (event_log_entries - 1));
        bool blocked = false;
        for (const auto& read : reads)
            blocked = blocked || (read.first == processed && read.second == slot);
        if (waiting && !blocked) {
            int index = 0;
            while (!((waiting >> index) & 1))
                ++index;
            EventEntry entry = source[index];
            entry.written = processed;
            entry.number = static_cast<std::uint32_t>(entries);
            ring[slot].entry = entry;
            ring[slot].written_once = true;
            ++entries;
            waiting &= ~(1u << index);
            recent.push_back(entry);
        }

        while (!queued.empty() && queued.front().time <= processed) {
            const Event& event = queued.front();
            EventEntry& entry = source[event.index];
            if ((waiting >> event.index) & 1) {
                entry.data = event.data;
                entry.merged = true;
                ++merge_count;
            } else {
                entry = EventEntry{};
                entry.stamp = event.stamp & time_mask;
                entry.type = event.type;
                entry.source = event.number;
                entry.data = event.data;
                waiting |= 1u << event.index;
            }
            queued.pop_front();
        }
        ++processed;
        reads.erase(std::remove_if(reads.begin(), reads.end(),
                                   [this](const std::pair<std::uint64_t, int>& read) { return read.first < processed; }),
                    reads.end());
    }
}

void EventLog::change(std::uint64_t time, int index, int type, int number, std::uint64_t stamp, std::uint32_t data)
{
    advance(time);
    queued.push_back({time, index, type, number, stamp, data});
}

void EventLog::memory_read(std::uint64_t time, int slot)
{
    advance(time);
    reads.emplace_back(time, slot & (event_log_entries - 1));
}

void EventLog::defect_change(std::uint64_t time, int trail, std::uint32_t defects)
{
    change(time, 2 + (trail & 7), event_defect, trail & 7, time, defects);
}

void EventLog::aps_change(std::uint64_t time, int level, std::uint32_t value)
{
    change(time, 10 + (level & 7), event_aps, level & 7, time, value);
}

void EventLog::disruption_start(std::uint64_t time, std::uint64_t stamp, std::uint32_t sources)
{
    change(time, 0, event_disruption_start, 0, stamp, sources & 0x1f);
}

void EventLog::disruption_end(std::uint64_t time, std::uint64_t stamp, std::uint32_t count)
{
    change(time, 1, event_disruption_end, 0, stamp, count);
}

std::vector<EventEntry> EventLog::take_written()
{
    std::vector<EventEntry> out;
    out.swap(recent);
    return out;
}

std::uint32_t EventLog::status() const
{
    return static_cast<std::uint32_t>(waiting != 0) | (merge_count & 0xffff) << 16;
}

std::uint32_t EventLog::read(std::uint32_t address) const
{
    if (address == event_count_address)
        return count();
    if (address == event_status_address)
        return status();
    if (address >= event_log_address && address < event_log_address + event_entry_words * event_log_entries) {
        std::uint32_t offset = address - event_log_address;
        return ring[offset / event_entry_words].entry.words()[offset % event_entry_words];
    }
    return 0;
}

bool event_entry_intact(std::uint32_t entry, std::uint32_t n2) { return n2 - entry <= event_log_entries; }

PmReadOutcome event_read_outcome(std::uint32_t last, std::uint32_t n1, std::uint32_t n2)
{
    PmReadOutcome outcome;
    std::uint32_t behind = n1 - last;
    outcome.count = std::min<std::uint32_t>(behind, event_log_entries);
    outcome.first = n1 - outcome.count;
    outcome.lost = behind - outcome.count;

    std::uint32_t overwritten = 0;
    while (overwritten < outcome.count && !event_entry_intact(outcome.first + overwritten, n2))
        ++overwritten;
    outcome.first_intact = outcome.first + overwritten;
    outcome.intact = outcome.count - overwritten;
    outcome.lost += overwritten;
    return outcome;
}

unsigned gray_value(u8 code)
{
    unsigned value = code & 0xf;
    value ^= value >> 1;
    value ^= value >> 2;
    return value;
}

void FrequencyCounter::reset()
{
    gate_bits = gate_reset;
    have_sample = false;
    previous = 0;
    clocks = 0;
    sum = 0;
    los_in_gate = false;
    last_count = 0;
    los_seen = false;
    completed = false;
    gates = 0;
    last_gate = 0;
}

// the first sample after a reset has none before it and adds nothing
void FrequencyCounter::clock(u8 gray, bool los)
{
    u8 code = gray & 0xf;
    if (have_sample)
        sum += (gray_value(code) - gray_value(previous)) & 0xf;
    previous = code;
    have_sample = true;
    los_in_gate = los_in_gate || los;
    if (++clocks < (1ull << gate_bits))
        return;
    last_count = static_cast<std::uint32_t>(std::min<std::uint64_t>(sum, 0xffffffffu));
    los_seen = los_in_gate;
    completed = true;
    ++gates;
    last_gate = gate_bits;
    clocks = 0;
    sum = 0;
    los_in_gate = false;
}

void FrequencyCounter::write_gate(std::uint32_t value)
{
    if (value < static_cast<std::uint32_t>(freq_gate_min) || value > static_cast<std::uint32_t>(freq_gate_max))
        return;
    gate_bits = static_cast<int>(value);
    clocks = 0;
    sum = 0;
    los_in_gate = false;
    completed = false;
}

std::uint32_t FrequencyCounter::status() const
{
    return static_cast<std::uint32_t>(los_seen) | static_cast<std::uint32_t>(completed) << 1 |
           static_cast<std::uint32_t>(last_gate) << 8 | (gates & 0xffff) << 16;
}

std::uint32_t FrequencyCounter::read(std::uint32_t address) const
{
    if (address == freq_gate_address)
        return static_cast<std::uint32_t>(gate_bits);
    if (address == freq_count_address)
        return last_count;
    if (address == freq_status_address)
        return status();
    return 0;
}

void MeasureMonitor::reset()
{
    delay.reset();
    disruption.reset();
    aps.reset();
    log.reset();
    frequency.reset();
    time_hold = 0;
    DefectMonitor fresh;
    fresh.reset();
    for (int t = 0; t < trail_count; ++t)
        defect_words[t] = fresh.defects(t);
    aps.defects(defect_words);
}

// a disruption event reaches the log in the clock after its decision
void MeasureMonitor::advance(std::uint64_t time)
{
    delay.advance(time);
    disruption.advance(time);
    for (const DisruptionEvent& event : disruption.take_events()) {
        if (event.end)
            log.disruption_end(event.clock + 1, event.stamp, event.data);
        else
            log.disruption_start(event.clock + 1, event.stamp, event.data);
    }
    log.advance(time);
}

void MeasureMonitor::defects(std::uint64_t time, const std::array<std::uint32_t, trail_count>& words)
{
    advance(time);
    for (int t = 0; t < trail_count; ++t)
        if ((words[t] ^ defect_words[t]) & event_defect_bits)
            log.defect_change(time, t, words[t]);
    defect_words = words;
    aps.defects(words);
}

void MeasureMonitor::defects(std::uint64_t time, const DefectMonitor& monitor)
{
    std::array<std::uint32_t, trail_count> words{};
    for (int t = 0; t < trail_count; ++t)
        words[t] = monitor.defects(t);
    defects(time, words);
}

void MeasureMonitor::rx_frame(std::uint64_t time, const MeasureFrame& frame)
{
    advance(time);
    delay.rx_frame(time, frame);
    int level = aps.frame(time, frame);
    if (level >= 0)
        log.aps_change(time, level, aps.accepted(level));
}

void MeasureMonitor::tx_frame(std::uint64_t time, bool maintenance)
{
    advance(time);
    delay.tx_frame(time, maintenance);
}

void MeasureMonitor::line_break(std::uint64_t time)
{
    advance(time);
    delay.line_break(time);
}

void MeasureMonitor::sources(std::uint64_t time, std::uint8_t raw)
{
    advance(time);
    disruption.sources(time, raw);
}

// SDT_SOURCE and SDT_SEPARATION act from q + 2, every other write in q + 1
void MeasureMonitor::write(std::uint64_t time, std::uint32_t address, std::uint32_t value)
{
    advance(time);
    switch (address) {
    case dm_mode_address:
        delay.write_mode(time, value);
        break;
    case dm_ctrl_address:
        if (value & 0x100)
            delay.start(time, value);
        break;
    case dm_timeout_address:
        delay.write_timeout(time, value);
        break;
    case sdt_source_address:
        disruption.write_select(time + 1, value);
        break;
    case sdt_separation_address:
        disruption.write_separation(time + 1, value);
        break;
    case sdt_ctrl_address:
        disruption.command(time, value);
        break;
    case aps_change_address:
        aps.clear_changes(time, value);
        break;
    case freq_gate_address:
        frequency.write_gate(value);
        break;
    default:
        break;
    }
}

std::uint32_t MeasureMonitor::read(std::uint64_t time, std::uint32_t address)
{
    advance(time + 1);
    if (address == time_low_address) {
        time_hold = time & time_mask;
        return static_cast<std::uint32_t>(time_hold);
    }
    if (address == time_high_address)
        return static_cast<std::uint32_t>(time_hold >> 32) & 0xffff;
    if (address >= dm_mode_address && address <= dm_bits_address)
        return delay.read(address);
    if (address >= sdt_source_address && address <= sdt_total_address + 1)
        return disruption.read(address);
    if (address >= aps_change_address && address < aps_rx_address + aps_levels)
        return aps.read(address);
    if (address == event_count_address || address == event_status_address)
        return log.read(address);
    if (address >= event_log_address && address < event_log_address + event_entry_words * event_log_entries) {
        log.memory_read(time + 1, static_cast<int>((address - event_log_address) / event_entry_words));
        return log.read(address);
    }
    if (address >= freq_gate_address && address <= freq_status_address)
        return frequency.read(address);
    return 0;
}

}
