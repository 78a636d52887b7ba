#include <svdpi.h>

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <string>
#include <vector>

#include "verilated.h"

namespace {

std::vector<uint32_t> previous;
std::vector<uint64_t> toggles;
std::vector<int64_t> rise_time;
std::vector<int64_t> high_time;
int64_t first_time = -1;
int64_t last_time = 0;

std::string plusarg(const char* name, const char* fallback) {
    std::string prefix = std::string("+") + name + "=";
    const char* found = Verilated::commandArgsPlusMatch(prefix.c_str() + 1);
    if (found && *found) return std::string(found).substr(prefix.size());
    return fallback;
}

}  // namespace

extern "C" void activity_sample(const svBitVecVal* state) {
    int64_t now = Verilated::threadContextp()->time();
    static size_t bits = 0;
    static size_t words = 0;
    static int64_t from = -1;
    if (from < 0) {
        // +activity_from_ns leaves the reset out of the counts
        double unit = 1.0;
        for (int power = Verilated::threadContextp()->timeprecision(); power < -9; power++) unit *= 10.0;
        from = static_cast<int64_t>(std::atof(plusarg("activity_from_ns", "0").c_str()) * unit);
    }
    if (now < from) return;
    if (first_time < 0) {
        std::ifstream names(plusarg("activity_names", "nets.txt"));
        std::string line;
        while (std::getline(names, line)) bits++;
        if (bits == 0) {
            std::fprintf(stderr, "activity: no net names\n");
            std::exit(1);
        }
        words = (bits + 31) / 32;
        previous.assign(state, state + words);
        toggles.assign(bits, 0);
        rise_time.assign(bits, now);
        high_time.assign(bits, 0);
        first_time = now;
        last_time = now;
        return;
    }
    for (size_t word = 0; word < words; word++) {
        uint32_t changed = previous[word] ^ state[word];
        while (changed) {
            int bit = __builtin_ctz(changed);
            changed &= changed - 1;
            size_t index = word * 32 + bit;
            if (index >= bits) break;
            toggles[index]++;
            if ((state[word] >> bit) & 1) {
                rise_time[index] = now;
            } else {
                high_time[index] += now - rise_time[index];
            }
        }
        previous[word] = state[word];
    }
    last_time = now;
}

extern "C" void activity_write() {
    std::string path = plusarg("activity", "activity.tsv");
    std::ifstream names(plusarg("activity_names", "nets.txt"));
    std::FILE* out = std::fopen(path.c_str(), "w");
    if (!out || first_time < 0) {
        std::fprintf(stderr, "activity: nothing sampled or %s cannot be written\n", path.c_str());
        std::exit(1);
    }
    double unit = 1.0;
    for (int power = Verilated::threadContextp()->timeprecision(); power < 0; power++) unit /= 10.0;
    std::fprintf(out, "duration_s\t%.9e\n", (last_time - first_time) * unit);
    std::fprintf(out, "net\ttoggles\thigh_s\n");
    std::string name;
    for (size_t index = 0; index < toggles.size() && std::getline(names, name); index++) {
        int64_t high = high_time[index];
        if ((previous[index / 32] >> (index % 32)) & 1) high += last_time - rise_time[index];
        std::fprintf(out, "%s\t%llu\t%.9e\n", name.c_str(), (unsigned long long)toggles[index], high * unit);
    }
    std::fclose(out);
}
