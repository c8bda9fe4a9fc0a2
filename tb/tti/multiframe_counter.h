#pragma once

#include "otn_model.h"

// the analyzer's multiframe counter as the trail trace capture sees it: the
// value after each frame start, and a single wrong mfas replaced in lock
struct MultiframeCounter {
    otn::u8 value = 0;
    bool locked = false;
    bool missed = false;
    bool previous_in_frame = false;

    void reset() { *this = MultiframeCounter{}; }

    void frame_start(otn::u8 received, bool in_frame)
    {
        otn::u8 expected = static_cast<otn::u8>(value + 1);
        bool follows = received == expected;
        if (!in_frame) {
            value = received;
            locked = false;
            missed = false;
        } else if (!locked) {
            value = received;
            locked = previous_in_frame && follows;
        } else if (follows) {
            value = received;
            missed = false;
        } else if (!missed) {
            value = expected;
            missed = true;
        } else {
            value = received;
            locked = false;
            missed = false;
        }
        previous_in_frame = in_frame;
    }
};
