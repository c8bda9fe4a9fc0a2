#include "harness.h"

#include <cstdarg>
#include <cstdio>

namespace tb {

void Log::error(const char* format, ...)
{
    ++count;
    char text[1024];
    va_list args;
    va_start(args, format);
    std::vsnprintf(text, sizeof text, format, args);
    va_end(args);
    if (count == marked + 1)
        first_marked = text;
    if (count > 40)
        return;
    std::printf("ERROR %10.3f us: %s\n", static_cast<double>(*now) / fs_per_us, text);
    if (count == 40)
        std::printf("ERROR further errors are counted but not printed\n");
    std::fflush(stdout);
}

void Log::note(const char* format, ...)
{
    std::printf("%10.3f us: ", static_cast<double>(*now) / fs_per_us);
    va_list args;
    va_start(args, format);
    std::vprintf(format, args);
    va_end(args);
    std::printf("\n");
    std::fflush(stdout);
}

}
