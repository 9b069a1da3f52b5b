// Refill cycle model of one group

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <string>
#include <vector>

namespace {

int depth = 4;
int channels = 4;
int word_cap = 4;
int pace = 0;
bool frozen_rule = false;

// Words waiting in the SRAM are counted up to word_cap, which stands for that many or more
struct State {
  uint8_t valid[4];
  uint8_t waiting[4];
  uint8_t granted_1;
  uint8_t granted_2;
  uint8_t turn;
  uint8_t slot_last;
  uint8_t phase;
  uint8_t late_word;
  uint8_t since_slot;
};

uint64_t space_size() {
  uint64_t size = 1;
  for (int c = 0; c < channels; c++) size *= uint64_t(depth + 1) * (word_cap + 1);
  size *= uint64_t(channels + 1) * (channels + 1) * 4 * 2 * 8 * (channels + 1) * (pace + 1);
  return size;
}

uint64_t encode(const State &s) {
  uint64_t x = 0;
  for (int c = 0; c < channels; c++) {
    x = x * (depth + 1) + s.valid[c];
    x = x * (word_cap + 1) + s.waiting[c];
  }
  x = x * (channels + 1) + s.granted_1;
  x = x * (channels + 1) + s.granted_2;
  x = x * 4 + s.turn;
  x = x * 2 + s.slot_last;
  x = x * 8 + s.phase;
  x = x * (channels + 1) + s.late_word;
  x = x * (pace + 1) + s.since_slot;
  return x;
}

State decode(uint64_t x) {
  State s;
  memset(&s, 0, sizeof s);
  s.since_slot = x % (pace + 1);
  x /= pace + 1;
  s.late_word = x % (channels + 1);
  x /= channels + 1;
  s.phase = x % 8;
  x /= 8;
  s.slot_last = x % 2;
  x /= 2;
  s.turn = x % 4;
  x /= 4;
  s.granted_2 = x % (channels + 1);
  x /= channels + 1;
  s.granted_1 = x % (channels + 1);
  x /= channels + 1;
  for (int c = channels - 1; c >= 0; c--) {
    s.waiting[c] = x % (word_cap + 1);
    x /= word_cap + 1;
    s.valid[c] = x % (depth + 1);
    x /= depth + 1;
  }
  return s;
}

int held(const State &s, int c) {
  return s.valid[c] + (s.granted_1 == c) + (s.granted_2 == c);
}

// Pick the refill as ccm_prefetch does, round robin from the turn within each class
int arbitrate(const State &s, const int need[4], const int occupancy[4]) {
  for (int pass = frozen_rule ? 1 : 0; pass < 3; pass++) {
    for (int offset = 0; offset < 4; offset++) {
      int c = (s.turn + offset) & 3;
      if (c >= channels || !need[c]) continue;
      bool urgent = held(s, c) <= 1;
      if (pass == 0 && urgent && occupancy[c] >= 3) return c;
      if (pass == 1 && urgent) return c;
      if (pass == 2) return c;
    }
  }
  return -1;
}

bool may_delete(const State &s, int c) {
  if (s.valid[c] < 2) return false;
  return frozen_rule || held(s, c) >= 3;
}

}  // namespace

int main(int argc, char **argv) {
  for (int i = 1; i < argc; i++) {
    std::string arg = argv[i];
    if (arg == "--depth" && i + 1 < argc) depth = atoi(argv[++i]);
    else if (arg == "--channels" && i + 1 < argc) channels = atoi(argv[++i]);
    else if (arg == "--words" && i + 1 < argc) word_cap = atoi(argv[++i]);
    else if (arg == "--pace" && i + 1 < argc) pace = atoi(argv[++i]);
    else if (arg == "--frozen") frozen_rule = true;
    else {
      fprintf(stderr, "refill_model: unknown argument %s\n", argv[i]);
      return 2;
    }
  }
  if (depth < 2 || depth > 4 || channels < 1 || channels > 4 || word_cap < 3 || pace < 0 || pace > 15) {
    fprintf(stderr, "refill_model: settings out of range\n");
    return 2;
  }
  printf("refill_model: depth %d, %d channels, %s rule%s\n", depth, channels, frozen_rule ? "frozen" : "current",
         pace ? (", channel 0 paced at " + std::to_string(pace) + " cycles").c_str() : "");

  uint64_t size = space_size();
  std::vector<uint64_t> seen((size + 63) / 64, 0);
  std::vector<uint64_t> queue;
  auto visit = [&](const State &s) {
    uint64_t code = encode(s);
    if (seen[code / 64] >> (code % 64) & 1) return;
    seen[code / 64] |= 1ull << (code % 64);
    queue.push_back(code);
  };

  // Start empty at every phase of the mac clock
  for (int phase = 0; phase < 8; phase++) {
    State start;
    memset(&start, 0, sizeof start);
    start.granted_1 = start.granted_2 = start.late_word = channels;
    start.phase = phase;
    start.since_slot = pace;
    visit(start);
  }

  long losses = 0;
  long waits = 0;
  for (size_t head = 0; head < queue.size(); head++) {
    State s = decode(queue[head]);

    // Mac edges come three in every eight core cycles, each word seen at once or a cycle late
    bool edge = (s.phase * 3) % 8 < 3;
    for (int arrival = -1; arrival < 2 * channels; arrival++) {
      if (arrival >= 0 && !edge) continue;
      int word = arrival < 0 ? -1 : arrival % channels;
      bool late = arrival >= channels;
      if (s.late_word < channels && word >= 0 && !late) continue;
      int seen_word = s.late_word < channels ? s.late_word : (late ? -1 : word);

      for (int slot = -1; slot < channels; slot++) {
        if (slot >= 0 && s.slot_last) continue;
        if (pace && slot == 0 && s.since_slot < pace) continue;

        for (int action = 0; action < 3; action++) {
          State t = s;
          int arrived[4] = {0, 0, 0, 0};
          if (seen_word >= 0) {
            arrived[seen_word] = 1;
            if (t.waiting[seen_word] < word_cap) t.waiting[seen_word]++;
          }
          int occupancy[4];
          for (int c = 0; c < channels; c++) occupancy[c] = held(s, c) + t.waiting[c] - arrived[c];

          // Take the slot: 0 inserts, 1 sends, 2 deletes
          int pop[4] = {0, 0, 0, 0};
          if (slot < 0) {
            if (action) continue;
          } else if (s.valid[slot] == 0) {
            if (action) continue;
            if (occupancy[slot] >= 3) losses++;
          } else {
            if (action == 0) continue;
            bool deletable = may_delete(s, slot);
            if (action == 2 && !deletable) continue;
            if (pace && slot == 0 && action == 1 && s.valid[0] >= 2 && t.waiting[0] == word_cap && !deletable) waits++;
            pop[slot] = action;
          }

          // Grant a refill on the entries held before this cycle's pops
          int need[4] = {0, 0, 0, 0};
          for (int c = 0; c < channels; c++) need[c] = held(s, c) < depth && t.waiting[c] > 0;
          int grant = arbitrate(s, need, occupancy);

          for (int c = 0; c < channels; c++) t.valid[c] = s.valid[c] - pop[c] + (s.granted_2 == c);
          t.granted_2 = s.granted_1;
          t.granted_1 = grant < 0 ? channels : grant;
          if (grant >= 0) t.turn = (grant + 1) & 3;
          t.slot_last = slot >= 0;
          t.phase = (s.phase + 1) % 8;
          t.late_word = late ? word : channels;
          if (pace) t.since_slot = slot == 0 ? 1 : (s.since_slot < pace ? s.since_slot + 1 : pace);

          // A grant on a capped count may leave that many or more
          if (grant >= 0) {
            State fewer = t;
            fewer.waiting[grant]--;
            visit(fewer);
            if (t.waiting[grant] == word_cap) visit(t);
          } else {
            visit(t);
          }
        }
      }
    }
  }

  printf("refill_model: %zu states, %ld slots without a head at occupancy 3 or more", queue.size(), losses);
  if (pace) printf(", %ld deletions that wait", waits);
  printf("\n");
  return losses || waits ? 1 : 0;
}
