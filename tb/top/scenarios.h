#pragma once

#include "harness.h"

#include <vector>

namespace tb {

struct Options {
    std::string scenario;
    std::uint64_t seed = 1;
    double frames = 0;
    bool bad_expectation = false;

    // the simulation server's socket, and lanes left skewed for the host to train
    std::string socket;
    bool skew = false;
};

struct Scenario {
    const char* name;
    void (*run)(Harness&, const Options&);
};

// a scenario file adds its scenarios with a static ScenarioRegistration
std::vector<Scenario>& registered_scenarios();

struct ScenarioRegistration {
    ScenarioRegistration(const char* name, void (*run)(Harness&, const Options&));
};

// registers
constexpr std::uint32_t line_status_address = 0x011;
constexpr std::uint32_t los_count_address = 0x012;
constexpr std::uint32_t trace_ctrl_address = 0x100;
constexpr std::uint32_t trace_status_address = 0x101;
constexpr std::uint32_t trace_trigger_address = 0x103;
constexpr std::uint32_t core_status_address = 0x01001;
constexpr std::uint32_t oof_threshold_address = 0x01003;
constexpr std::uint32_t oof_count_address = 0x01004;
constexpr std::uint32_t tx_ctrl_address = 0x03000;
constexpr std::uint32_t tx_bip_mask_address = 0x03001;
constexpr std::uint32_t tx_frame_count_address = 0x03002;
constexpr std::uint32_t inj_ctrl_address = 0x05000;
constexpr std::uint32_t inj_frames_address = 0x05002;
constexpr std::uint32_t inj_rate_address = 0x05003;
constexpr std::uint32_t inj_seed_address = 0x05004;

void require(Harness& h, bool condition, const char* what);
void slow_wander(Harness& h);
void bring_up(Harness& h, bool taps);
void place_symbol(Harness& h, std::uint64_t frame_serial, int row, int lane, int symbol, otn::u8 value);
std::vector<std::uint32_t> mask_words(const otn::Frame& mask);
bool fas_symbol(int row, int lane, int symbol);
std::array<otn::u8, otn::rs_n> pattern_for(const otn::Syndromes& target);

}
