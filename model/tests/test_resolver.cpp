// Resolver on hand-made profiles
#include <utility>
#include <vector>

#include "check.h"
#include "uad_dsp.h"

using namespace uad;
using Profile = std::vector<uint64_t>;

namespace {

dsp::ResolverSettings settings() {
  dsp::ResolverSettings s;
  s.threshold = 4 * 256;
  s.energy_window = 1;
  s.multipath_window = 8;
  s.collision_ratio = 128;
  s.timing_fraction = 128;
  s.leakage_ratio = 0;
  s.floor_shift = 2;
  s.censor = 1024;
  return s;
}

void censoring() {
  // 14 x 100, 500 and 10000: M0 = 11900 / 16 = 743
  Profile profile(14, 100);
  profile.push_back(500);
  profile.push_back(10000);
  dsp::Level level = dsp::censored_level(profile.data(), 16, 1024);
  CHECK_EQ(level.mean, 743);
  CHECK_EQ(level.kept, 15);
  CHECK_EQ(level.level, 1900 / 15);

  // 0.5 is held at 1.0: 500 is kept against M0
  level = dsp::censored_level(profile.data(), 16, 128);
  CHECK_EQ(level.kept, 15);
  CHECK_EQ(level.level, 126);

  // 1.5 keeps m <= 1114.5 and drops 10000 only; 0.9 would have been 1.0 as well
  level = dsp::censored_level(profile.data(), 16, 384);
  CHECK_EQ(level.kept, 15);

  // Limit exactly on a value keeps it: M0 = 100, 256 x 400 = 1024 x 100
  Profile edge = {400, 0, 0, 0};
  level = dsp::censored_level(edge.data(), 4, 1024);
  CHECK_EQ(level.mean, 100);
  CHECK_EQ(level.kept, 4);
  CHECK_EQ(level.level, 100);
  Profile above = {401, 0, 0, 0};
  level = dsp::censored_level(above.data(), 4, 1024);
  CHECK_EQ(level.kept, 3);
  CHECK_EQ(level.level, 0);
}

void floor_update() {
  // FLOOR_MODE 0: the floor follows L, as before
  CHECK_EQ(dsp::update_floor(12345, 100, 0, true, 2, 0, 0), 25600);
  CHECK_EQ(dsp::update_floor(25600, 200, 0, false, 2, 0, 0), 32000);
  CHECK_EQ(dsp::update_floor(32000, 0, 0, false, 2, 0, 0), 24000);
  CHECK_EQ(dsp::update_floor(1001, 0, 0, false, 1, 0, 0), 500);
  CHECK_EQ(dsp::update_floor(1001, 0, 0, false, 0, 0, 0), 0);
  CHECK_EQ(dsp::update_floor(25600, 101, 0, false, 7, 0, 0), 25602);

  // FLOOR_MODE 1: the target is min(L, L'), so a rise must be seen twice while a fall counts at once
  CHECK_EQ(dsp::update_floor(25600, 200, 100, false, 2, 1, 0), 25600);
  CHECK_EQ(dsp::update_floor(25600, 200, 200, false, 2, 1, 0), 32000);
  CHECK_EQ(dsp::update_floor(25600, 400, 200, false, 2, 1, 0), 32000);
  CHECK_EQ(dsp::update_floor(25600, 50, 100, false, 2, 1, 0), 22400);
  CHECK_EQ(dsp::update_floor(25600, 50, 400, false, 2, 1, 0), 22400);
  CHECK_EQ(dsp::update_floor(25600, 100, 0, false, 0, 1, 0), 0);
  // A restart takes L whatever L' is
  CHECK_EQ(dsp::update_floor(12345, 300, 0, true, 2, 1, 0), 76800);
  // Only bit 0 selects the rule
  CHECK_EQ(dsp::update_floor(25600, 200, 100, false, 2, 2, 0), 32000);
  CHECK_EQ(dsp::update_floor(25600, 200, 100, false, 2, 3, 0), 25600);

  // FLOOR_FALL: a level below FLOOR_FALL / 256 of F sets F to L, the boundary itself does not
  CHECK_EQ(dsp::update_floor(25600, 74, 400, false, 3, 1, 192), 18944);
  CHECK_EQ(dsp::update_floor(25600, 75, 400, false, 3, 1, 192), 25600 + ((19200 - 25600) >> 3));
  CHECK_EQ(dsp::update_floor(25601, 75, 400, false, 3, 1, 192), 19200);
  CHECK_EQ(dsp::update_floor(25600, 99, 400, false, 3, 1, 256), 25344);
  CHECK_EQ(dsp::update_floor(25600, 1, 400, false, 3, 1, 0), 25600 + ((256 - 25600) >> 3));
  CHECK_EQ(dsp::update_floor(25600, 1, 400, false, 3, 1, 0x200 | 192), 256);
  CHECK_EQ(dsp::update_floor(25600, 0, 0, false, 3, 0, 1), 0);
  CHECK_EQ(dsp::update_floor(uint64_t{1} << 43, 1, 0, false, 3, 0, 511), 256);

  // Floor state across subframes and a restart, FLOOR_MODE 0 and no jump
  dsp::ResolverSettings s = settings();
  s.floor_mode = 0;
  s.floor_fall = 0;
  Profile flat(32, 100);
  dsp::CodeResult first = dsp::resolve_profile(flat.data(), 32, s, 0, 0, true);
  CHECK_EQ(first.floor, 25600);
  Profile louder(32, 500);
  dsp::CodeResult second = dsp::resolve_profile(louder.data(), 32, s, first.floor, first.level.level, false);
  CHECK_EQ(second.floor, 25600 + (128000 - 25600) / 4);
  CHECK_EQ(second.effective, 500);
  dsp::CodeResult quieter =
      dsp::resolve_profile(flat.data(), 32, s, second.floor, second.level.level, false);
  CHECK_EQ(quieter.floor, 51200 + ((25600 - 51200) >> 2));
  CHECK_EQ(quieter.effective, 175);
  CHECK(!quieter.restart);
  dsp::CodeResult again = dsp::resolve_profile(flat.data(), 32, s, second.floor, second.level.level, true);
  CHECK_EQ(again.floor, 25600);
  CHECK(again.restart);

  // The same levels with FLOOR_MODE 1. A one-subframe rise leaves F alone while E follows L, the
  // fall after it moves F at once, and a rise that holds moves F in its second subframe.
  s.floor_mode = 1;
  second = dsp::resolve_profile(louder.data(), 32, s, first.floor, first.level.level, false);
  CHECK_EQ(second.floor, 25600);
  CHECK_EQ(second.effective, 500);
  quieter = dsp::resolve_profile(flat.data(), 32, s, second.floor, second.level.level, false);
  CHECK_EQ(quieter.floor, 25600);
  CHECK_EQ(quieter.effective, 100);
  dsp::CodeResult held = dsp::resolve_profile(louder.data(), 32, s, second.floor, second.level.level, false);
  CHECK_EQ(held.floor, 25600 + (128000 - 25600) / 4);
  Profile quiet(32, 20);
  dsp::CodeResult fall = dsp::resolve_profile(quiet.data(), 32, s, first.floor, first.level.level, false);
  CHECK_EQ(fall.floor, 25600 - (25600 - 5120) / 4);
  CHECK_EQ(fall.effective, 80);

  // With the jump at its reset value the same falls take F to L at once
  s.floor_fall = dsp::kFloorFallReset;
  fall = dsp::resolve_profile(quiet.data(), 32, s, first.floor, first.level.level, false);
  CHECK_EQ(fall.floor, 5120);
  CHECK_EQ(fall.effective, 20);
  s.floor_mode = 0;
  quieter = dsp::resolve_profile(flat.data(), 32, s, second.floor, second.level.level, false);
  CHECK_EQ(quieter.floor, 25600);
  CHECK_EQ(quieter.effective, 100);
  s.floor_mode = 1;

  // A restart on the loud subframe: F and L' both take 500, so the next 500 holds F
  dsp::CodeResult restarted = dsp::resolve_profile(louder.data(), 32, s, first.floor, first.level.level, true);
  CHECK_EQ(restarted.floor, 128000);
  CHECK_EQ(restarted.level.level, 500);
  dsp::CodeResult after = dsp::resolve_profile(louder.data(), 32, s, restarted.floor, restarted.level.level, false);
  CHECK_EQ(after.floor, 128000);
}

// Threshold against the larger of floor and level, strictly above
void threshold() {
  dsp::ResolverSettings s = settings();
  Profile profile(32, 100);
  profile[10] = 500;
  // M0 = 3600 / 32 = 112, 500 is censored, L = 100: 256 x 500 > 1024 x 100
  dsp::CodeResult result = dsp::resolve_profile(profile.data(), 32, s, 0, 0, true);
  CHECK_EQ(result.level.mean, 112);
  CHECK_EQ(result.effective, 100);
  CHECK(result.detected);
  CHECK_EQ(result.position, 10);
  CHECK_EQ(result.status, dsp::kAccepted);

  // A floor below the level leaves E at the level
  result = dsp::resolve_profile(profile.data(), 32, s, 90 * 256, 100, false);
  CHECK_EQ(result.floor, 90 * 256 + 640);
  CHECK_EQ(result.effective, 100);
  CHECK(result.detected);

  // A floor of 130 moving slowly: F = 33280 - 60, E = 129 hides the peak
  s.floor_shift = 7;
  result = dsp::resolve_profile(profile.data(), 32, s, 130 * 256, 100, false);
  CHECK_EQ(result.floor, 130 * 256 - 60);
  CHECK_EQ(result.effective, 129);
  CHECK(!result.detected);
  CHECK_EQ(result.status, dsp::kNotDetected);

  // Equality is not above
  CHECK(!dsp::above_threshold(400, 1024, 100));
  CHECK(dsp::above_threshold(401, 1024, 100));
  CHECK(dsp::above_threshold(1, 0, 1000));
}

void energy_window() {
  CHECK_EQ(dsp::clamp_energy_window(0, 256), 1);
  CHECK_EQ(dsp::clamp_energy_window(8, 256), 8);
  CHECK_EQ(dsp::clamp_energy_window(17, 256), 16);
  CHECK_EQ(dsp::clamp_energy_window(31, 256), 16);
  CHECK_EQ(dsp::clamp_energy_window(16, 4), 4);

  Profile profile = {1, 2, 3, 4, 5, 6};
  std::vector<uint64_t> sums = dsp::energy_sums(profile.data(), 6, 3);
  CHECK_EQ(sums.size(), 4u);
  CHECK(sums == std::vector<uint64_t>({6, 9, 12, 15}));

  // Spread energy wins over a single spike once the window covers it
  dsp::ResolverSettings s = settings();
  s.energy_window = 4;
  Profile spread(64, 10);
  spread[5] = 300;
  for (int p = 40; p < 44; ++p) spread[p] = 120;
  dsp::CodeResult result = dsp::resolve_profile(spread.data(), 64, s, 0, 0, true);
  CHECK_EQ(result.position, 40);
  CHECK_EQ(result.energy, 480);
  CHECK_EQ(result.peak, 120);
}

void collision() {
  dsp::ResolverSettings s = settings();
  s.multipath_window = 8;
  Profile profile(64, 10);
  profile[20] = 1000;

  // Second peak exactly 8 positions away collides, 7 away does not
  Profile at = profile;
  at[28] = 600;
  dsp::CodeResult result = dsp::resolve_profile(at.data(), 64, s, 0, 0, true);
  CHECK(result.detected);
  CHECK(result.collided);
  CHECK_EQ(result.status, dsp::kCollided);
  CHECK_EQ(result.far_energy, 600);
  CHECK(result.far_strong);

  Profile inside = profile;
  inside[13] = 600;
  result = dsp::resolve_profile(inside.data(), 64, s, 0, 0, true);
  CHECK(!result.collided);
  CHECK_EQ(result.status, dsp::kAccepted);

  Profile before = profile;
  before[12] = 600;
  result = dsp::resolve_profile(before.data(), 64, s, 0, 0, true);
  CHECK(result.collided);

  // Collision ratio: 256 x 500 >= 128 x 1000 collides, 499 does not
  Profile ratio = profile;
  ratio[40] = 500;
  result = dsp::resolve_profile(ratio.data(), 64, s, 0, 0, true);
  CHECK(result.collided);
  ratio[40] = 499;
  result = dsp::resolve_profile(ratio.data(), 64, s, 0, 0, true);
  CHECK(!result.collided);

  // A multipath window of 0 is applied as written: the strongest window collides with itself
  s.multipath_window = 0;
  result = dsp::resolve_profile(profile.data(), 64, s, 0, 0, true);
  CHECK(result.collided);
  s.multipath_window = 8;

  // p_far is the earliest of equal far windows, on either side of p*
  Profile twins = profile;
  twins[40] = 600;
  twins[50] = 600;
  result = dsp::resolve_profile(twins.data(), 64, s, 0, 0, true);
  CHECK_EQ(result.far_position, 40);
  twins[5] = 600;
  result = dsp::resolve_profile(twins.data(), 64, s, 0, 0, true);
  CHECK_EQ(result.far_position, 5);
  CHECK_EQ(result.far_energy, 600);

  // A far peak below threshold never collides: L = 10 here, threshold 40
  s.collision_ratio = 0;
  Profile weak = profile;
  weak[50] = 40;
  result = dsp::resolve_profile(weak.data(), 64, s, 0, 0, true);
  CHECK(!result.collided);
  weak[50] = 41;
  result = dsp::resolve_profile(weak.data(), 64, s, 0, 0, true);
  CHECK(result.collided);
}

void timing() {
  // Peak 1600 at position 12, E = 0 and TIMING_FRACTION 0.5 put the edge level at 800.
  // m[q-1] = a and m[q] = b give n = round(32 (800 - a) / (b - a)) in 1/64 chip.
  struct Case {
    uint64_t a, b;
    int n;
  };
  const Case cases[] = {{790, 1590, 0},  {700, 1500, 4},  {400, 1200, 16}, {200, 1000, 24},
                        {100, 900, 28},  {0, 2048, 13},   {1, 2048, 12}};
  for (const Case& c : cases) {
    Profile profile(32, 0);
    profile[9] = c.a;
    profile[10] = c.b;
    profile[12] = 1600;
    CHECK_EQ(dsp::edge_timing(profile.data(), 8, 8, 1600, 0, 128), 32 * 9 + c.n);
  }

  // With E = 400 the level is halfway from 400 to 1600
  Profile raised(32, 400);
  raised[9] = 600;
  raised[10] = 1400;
  raised[12] = 1600;
  CHECK_EQ(dsp::edge_timing(raised.data(), 8, 8, 1600, 400, 128), 32 * 9 + 16);

  // The search starts two positions before the window, and not three
  Profile lead(32, 0);
  lead[6] = 400;
  lead[7] = 1200;
  lead[12] = 1600;
  CHECK_EQ(dsp::edge_timing(lead.data(), 8, 8, 1600, 0, 128), 32 * 6 + 16);
  lead[5] = 1200;
  lead[6] = 1200;
  CHECK_EQ(dsp::edge_timing(lead.data(), 8, 8, 1600, 0, 128), 32 * 6);

  // q at 0 has no neighbour, and a neighbour already above the level gives 32 q
  Profile start = {900, 1600, 0, 0};
  CHECK_EQ(dsp::edge_timing(start.data(), 0, 2, 1600, 0, 128), 0);
  Profile shoulder = {850, 850, 900, 1600, 0};
  CHECK_EQ(dsp::edge_timing(shoulder.data(), 3, 2, 1600, 0, 128), 32);

  // A peak below E leaves every metric under the level, so the edge is the window start
  Profile low = {100, 200, 300, 200};
  CHECK_EQ(dsp::edge_timing(low.data(), 1, 2, 300, 5000, 128), 32);

  // Below E the level is 256 E - f (E - mpk), signed, so a position before the window can still
  // reach it. E = 1000, mpk = 900 and f = 120 give 244,000, reached at p* - 2 with n = 11.
  Profile early = {0, 940, 980, 10, 900, 900};
  CHECK_EQ(dsp::edge_timing(early.data(), 4, 2, 900, 1000, 120), 32 * 1 + 11);

  // The earliest position reaching the fraction, and a fraction above one held at one
  Profile twin = {0, 0, 1000, 0, 1000, 0};
  CHECK_EQ(dsp::edge_timing(twin.data(), 1, 4, 1000, 0, 256), 32 * 1 + 32);
  CHECK_EQ(dsp::edge_timing(twin.data(), 1, 4, 1000, 0, 511), 32 * 1 + 32);

  // Offset, one rounding with halves up, and the limits of the field
  CHECK_EQ(dsp::report_timing(100, 31), 16);
  CHECK_EQ(dsp::report_timing(100, 0xFFF), 12);
  CHECK_EQ(dsp::report_timing(3, 0), 0);
  CHECK_EQ(dsp::report_timing(4, 0), 1);
  CHECK_EQ(dsp::report_timing(10, 0x800), 0);
  CHECK_EQ(dsp::report_timing(9000, 0x7FF), 1381);
  CHECK_EQ(dsp::report_timing(20000, 0x7FF), 2047);

  // End to end with an energy window of 4. M0 = 67 and L = 800 / 61 = 13, so the level is
  // 206,464 / 256, q = 31 and n = 24, and T8 = (32 x 30 + 24 + 31 + 4) >> 3.
  dsp::ResolverSettings s = settings();
  s.energy_window = 4;
  Profile profile(64, 10);
  profile[30] = 200;
  profile[31] = 1000;
  profile[32] = 1600;
  profile[33] = 900;
  dsp::CodeResult result = dsp::resolve_profile(profile.data(), 64, s, 0, 0, true);
  CHECK_EQ(result.status, dsp::kAccepted);
  CHECK_EQ(result.position, 30);
  CHECK_EQ(result.peak, 1600);
  CHECK_EQ(result.effective, 13);
  CHECK_EQ(result.timing, 127);
}

void ties() {
  dsp::ResolverSettings s = settings();
  s.multipath_window = 100;
  Profile profile(64, 10);
  profile[20] = 1000;
  profile[45] = 1000;
  dsp::CodeResult result = dsp::resolve_profile(profile.data(), 64, s, 0, 0, true);
  CHECK_EQ(result.position, 20);
  CHECK(!result.collided);

  s.energy_window = 2;
  Profile flat_top(64, 10);
  flat_top[30] = 500;
  flat_top[31] = 500;
  flat_top[32] = 500;
  result = dsp::resolve_profile(flat_top.data(), 64, s, 0, 0, true);
  CHECK_EQ(result.position, 30);
  CHECK_EQ(result.energy, 1000);
}

// Pair bounds of one carrier, word (j * codes + k) * kBoundBins / 4 + b / 4, byte b % 4
struct Bounds {
  explicit Bounds(int codes)
      : codes(codes), words(static_cast<size_t>(codes) * codes * (dsp::kBoundBins / 4), 0) {}
  void set(int j, int k, int bin, uint32_t value) {
    uint32_t& word = words[static_cast<size_t>(j * codes + k) * (dsp::kBoundBins / 4) + bin / 4];
    word = (word & ~(0xFFu << (8 * (bin % 4)))) | (value << (8 * (bin % 4)));
  }
  void fill(int j, int k, uint32_t value) {
    for (int bin = 0; bin < dsp::kBoundBins; ++bin) set(j, k, bin, value);
  }
  int codes;
  std::vector<uint32_t> words;
};

dsp::CodeResult detected_code(uint64_t energy, int position, uint64_t effective,
                              std::vector<std::pair<int, uint64_t>> windows = {}) {
  dsp::CodeResult result;
  result.status = dsp::kAccepted;
  result.detected = true;
  result.energy = energy;
  result.position = position;
  result.effective = effective;
  result.windows = static_cast<int>(windows.size());
  for (size_t n = 0; n < windows.size(); ++n) {
    result.window_position[n] = windows[n].first;
    result.window_excess[n] = windows[n].second;
  }
  return result;
}

dsp::ResolverSettings guard_settings(uint32_t threshold, uint32_t share, uint32_t ratio) {
  dsp::ResolverSettings s = settings();
  s.threshold = threshold;
  s.guard_share = share;
  s.leakage_ratio = ratio;
  return s;
}

void leakage() {
  dsp::CodeResult results[4];
  bool enabled[4] = {true, true, true, false};
  results[0].status = dsp::kAccepted;
  results[0].energy = 1000;
  results[1].status = dsp::kAccepted;
  results[1].energy = 100;
  results[2].status = dsp::kNotDetected;
  results[2].energy = 5000;
  results[3].status = dsp::kAccepted;
  results[3].energy = 10;
  Bounds none(4);

  // 256 x 100 = 25600 < 26 x 1000, and a code that was not detected does not set Pmax
  dsp::CodeResult guarded[4] = {results[0], results[1], results[2], results[3]};
  dsp::leakage_guard(guarded, enabled, 4, guard_settings(0, 64, 26), none.words.data());
  CHECK_EQ(guarded[0].status, dsp::kAccepted);
  CHECK_EQ(guarded[1].status, dsp::kGuarded);
  CHECK_EQ(guarded[2].status, dsp::kNotDetected);
  CHECK_EQ(guarded[3].status, dsp::kAccepted);

  dsp::CodeResult kept[4] = {results[0], results[1], results[2], results[3]};
  dsp::leakage_guard(kept, enabled, 4, guard_settings(0, 64, 25), none.words.data());
  CHECK_EQ(kept[1].status, dsp::kAccepted);

  // The strongest code is never guarded by itself, even with a ratio of 1.0
  dsp::CodeResult one[1] = {results[0]};
  bool only[1] = {true};
  Bounds single(1);
  single.fill(0, 0, 255);
  dsp::leakage_guard(one, only, 1, guard_settings(0, 256, 256), single.words.data());
  CHECK_EQ(one[0].status, dsp::kAccepted);
}

void leakage_collided() {
  // Ghosts beside one access: 256 x 100 < 26 x 1000 is guarded, 256 x 102 = 26112 stays collided
  dsp::CodeResult ghosts[3];
  bool enabled[3] = {true, true, true};
  Bounds none(3);
  ghosts[0].status = dsp::kAccepted;
  ghosts[0].energy = 1000;
  ghosts[1].status = dsp::kCollided;
  ghosts[1].energy = 100;
  ghosts[1].far_energy = 100;
  ghosts[1].far_strong = true;
  ghosts[2].status = dsp::kCollided;
  ghosts[2].energy = 102;
  ghosts[2].far_energy = 102;
  ghosts[2].far_strong = true;
  dsp::leakage_guard(ghosts, enabled, 3, guard_settings(0, 64, 26), none.words.data());
  CHECK_EQ(ghosts[0].status, dsp::kAccepted);
  CHECK_EQ(ghosts[1].status, dsp::kGuarded);
  CHECK_EQ(ghosts[2].status, dsp::kCollided);

  // A collided code sets Pmax: 256 x 1000 < 64 x 5000 guards the accepted code, and
  // 256 x 1250 = 64 x 5000 exactly keeps the other one
  dsp::CodeResult strong[3];
  strong[0].status = dsp::kCollided;
  strong[0].energy = 5000;
  strong[0].far_energy = 5000;
  strong[0].far_strong = true;
  strong[1].status = dsp::kAccepted;
  strong[1].energy = 1000;
  strong[2].status = dsp::kAccepted;
  strong[2].energy = 1250;
  dsp::leakage_guard(strong, enabled, 3, guard_settings(0, 64, 64), none.words.data());
  CHECK_EQ(strong[0].status, dsp::kCollided);
  CHECK_EQ(strong[1].status, dsp::kGuarded);
  CHECK_EQ(strong[2].status, dsp::kAccepted);
}

void leakage_bound() {
  // THRESHOLD 2.5 and E = 10 give 6400, so code 0's excess is 825 - 25 = 800. With the pair
  // bound of code 0 onto code 1 at 24 in every bin, code 1 at 256 x 100 = 6400 + 24 x 800 is
  // guarded, and kept with 23. Code 0 is judged against code 1's excess of 75, so even a bound of
  // 255 keeps it, and a code that was not detected adds nothing.
  bool enabled[3] = {true, true, true};
  dsp::CodeResult results[3] = {detected_code(825, 10, 10, {{10, 800}}), detected_code(100, 30, 10, {{30, 75}}),
                                detected_code(5000, 50, 10, {{50, 4975}})};
  results[2].status = dsp::kNotDetected;
  results[2].detected = false;
  const dsp::ResolverSettings s = guard_settings(640, 256, 0);

  Bounds at_limit(3);
  at_limit.fill(0, 1, 24);
  at_limit.fill(1, 0, 255);
  at_limit.fill(2, 1, 255);
  dsp::CodeResult guarded[3] = {results[0], results[1], results[2]};
  dsp::leakage_guard(guarded, enabled, 3, s, at_limit.words.data());
  CHECK_EQ(guarded[0].status, dsp::kAccepted);
  CHECK_EQ(guarded[1].status, dsp::kGuarded);
  CHECK_EQ(guarded[2].status, dsp::kNotDetected);

  Bounds below = at_limit;
  below.fill(0, 1, 23);
  dsp::CodeResult kept[3] = {results[0], results[1], results[2]};
  dsp::leakage_guard(kept, enabled, 3, s, below.words.data());
  CHECK_EQ(kept[1].status, dsp::kAccepted);

  // Two other codes of excess 800 with bound 12 each: the sum 6400 + 12 x 1600 = 256 x 100 guards
  // at GUARD_SHARE 256, the largest term alone keeps at 0, and a quarter of the second at 64 too
  Bounds summed(3);
  summed.fill(0, 1, 12);
  summed.fill(2, 1, 12);
  dsp::CodeResult three[3] = {results[0], results[1], results[0]};
  dsp::leakage_guard(three, enabled, 3, s, summed.words.data());
  CHECK_EQ(three[1].status, dsp::kGuarded);
  CHECK_EQ(three[0].status, dsp::kAccepted);
  CHECK_EQ(three[2].status, dsp::kAccepted);
  for (uint32_t share : {0u, 64u}) {
    dsp::CodeResult shared[3] = {results[0], results[1], results[0]};
    dsp::leakage_guard(shared, enabled, 3, guard_settings(640, share, 0), summed.words.data());
    CHECK_EQ(shared[1].status, dsp::kAccepted);
  }

  // A second window that clears the threshold but not the raised limit is no collision.
  // Code 1's limit is 25,600 with the bound at 24.
  dsp::CodeResult pair[3] = {results[0], results[1], results[2]};
  pair[1].energy = 101;
  pair[1].far_energy = 100;
  pair[1].far_position = 60;
  pair[1].far_strong = true;
  pair[1].status = dsp::kCollided;
  dsp::leakage_guard(pair, enabled, 3, s, at_limit.words.data());
  CHECK_EQ(pair[1].status, dsp::kAccepted);
  pair[1].far_energy = 101;
  pair[1].status = dsp::kCollided;
  dsp::leakage_guard(pair, enabled, 3, s, at_limit.words.data());
  CHECK_EQ(pair[1].status, dsp::kCollided);

  // Two equal codes with the largest bound and no threshold keep each other with one window
  // (255 x 825 < 256 x 825), and guard each other once each counts a second window
  Bounds full(3);
  full.fill(0, 1, 255);
  full.fill(1, 0, 255);
  dsp::CodeResult twins[3] = {detected_code(825, 10, 10, {{10, 825}}), detected_code(825, 10, 10, {{10, 825}}),
                              results[2]};
  dsp::leakage_guard(twins, enabled, 3, guard_settings(0, 0, 0), full.words.data());
  CHECK_EQ(twins[0].status, dsp::kAccepted);
  CHECK_EQ(twins[1].status, dsp::kAccepted);
  dsp::CodeResult echoes[3] = {detected_code(825, 10, 10, {{10, 825}, {40, 10}}),
                               detected_code(825, 10, 10, {{10, 825}, {40, 10}}), results[2]};
  dsp::leakage_guard(echoes, enabled, 3, guard_settings(0, 0, 0), full.words.data());
  CHECK_EQ(echoes[0].status, dsp::kGuarded);
  CHECK_EQ(echoes[1].status, dsp::kGuarded);
}

void excess_windows() {
  CHECK_EQ(dsp::clamp_excess_windows(0), 1);
  CHECK_EQ(dsp::clamp_excess_windows(1), 1);
  CHECK_EQ(dsp::clamp_excess_windows(2), 2);
  CHECK_EQ(dsp::clamp_excess_windows(3), 3);
  CHECK_EQ(dsp::clamp_excess_windows(4), 4);
  CHECK_EQ(dsp::clamp_excess_windows(5), 4);
  CHECK_EQ(dsp::clamp_excess_windows(7), 4);
  CHECK_EQ(dsp::clamp_excess_windows(8), 1);

  // THRESHOLD 4.0 and E = 100: each window's excess is s - 400 and it counts when s > 400. With
  // EW = 4 the strongest window at 10 excludes 7 to 13, so 14 (exactly EW on the right) is
  // second and 6 (exactly EW on the left) third, while 13 and 7 at EW - 1 never count. The
  // fourth has to start at 2 or below or at 18 or above, where 2 and 20 tie and 2 wins.
  std::vector<uint64_t> sums(30, 100);
  sums[10] = 1000;
  sums[13] = 900;
  sums[7] = 750;
  sums[14] = 800;
  sums[6] = 700;
  sums[2] = 401;
  sums[20] = 401;
  const uint64_t totals[5] = {0, 600, 1000, 1300, 1301};
  const int starts[4] = {10, 14, 6, 2};
  for (int allowed = 1; allowed <= 4; ++allowed) {
    dsp::CodeResult result;
    dsp::count_windows(sums, 10, 4, 1024, 100, allowed, &result);
    CHECK_EQ(result.windows, allowed);
    CHECK_EQ(result.excess, totals[allowed]);
    for (int n = 0; n < allowed; ++n) CHECK_EQ(result.window_position[n], starts[n]);
  }

  // A window exactly at the threshold does not count and ends the search
  sums[2] = 400;
  sums[20] = 400;
  dsp::CodeResult at_threshold;
  dsp::count_windows(sums, 10, 4, 1024, 100, 4, &at_threshold);
  CHECK_EQ(at_threshold.windows, 3);
  CHECK_EQ(at_threshold.excess, 1300);

  // Every start within EW of the strongest window: nothing is left to count
  std::vector<uint64_t> short_sums = {500, 600, 900, 600, 500};
  dsp::CodeResult crowded;
  dsp::count_windows(short_sums, 2, 4, 1024, 100, 4, &crowded);
  CHECK_EQ(crowded.windows, 1);
  CHECK_EQ(crowded.excess, 500);

  // From the profile: EW = 2, three spikes above threshold and R from the register
  dsp::ResolverSettings s = settings();
  s.energy_window = 2;
  s.multipath_window = 100;
  Profile profile(64, 10);
  profile[20] = 1000;
  profile[30] = 600;
  profile[40] = 300;
  profile[50] = 200;
  for (uint32_t value : {0u, 1u, 2u, 3u, 4u, 7u}) {
    s.excess_windows = value;
    dsp::CodeResult result = dsp::resolve_profile(profile.data(), 64, s, 0, 0, true);
    // M0 = (60 x 10 + 2100) / 64 = 42, every spike is censored and L = 10, so a window counts
    // when s > 40 and its excess is s - 40. The spikes tie with the window one earlier.
    const int expected = dsp::clamp_excess_windows(value);
    CHECK_EQ(result.effective, 10);
    CHECK_EQ(result.position, 19);
    CHECK_EQ(result.windows, expected);
    const uint64_t excess[4] = {970, 570, 270, 170};
    const int position[4] = {19, 29, 39, 49};
    uint64_t total = 0;
    for (int n = 0; n < expected; ++n) {
      total += excess[n];
      CHECK_EQ(result.window_position[n], position[n]);
      CHECK_EQ(result.window_excess[n], excess[n]);
    }
    CHECK_EQ(result.excess, total);
  }

  // A code that is not detected counts no window
  Profile flat(64, 10);
  dsp::CodeResult silent = dsp::resolve_profile(flat.data(), 64, s, 0, 0, true);
  CHECK(!silent.detected);
  CHECK_EQ(silent.windows, 0);
}

void lag_bins() {
  CHECK_EQ(dsp::bound_bin(-1000), 0);
  CHECK_EQ(dsp::bound_bin(-257), 0);
  CHECK_EQ(dsp::bound_bin(-256), 0);
  CHECK_EQ(dsp::bound_bin(-249), 0);
  CHECK_EQ(dsp::bound_bin(-248), 1);
  CHECK_EQ(dsp::bound_bin(-1), 31);
  CHECK_EQ(dsp::bound_bin(0), 32);
  CHECK_EQ(dsp::bound_bin(7), 32);
  CHECK_EQ(dsp::bound_bin(8), 33);
  CHECK_EQ(dsp::bound_bin(247), 62);
  CHECK_EQ(dsp::bound_bin(248), 63);
  CHECK_EQ(dsp::bound_bin(255), 63);
  CHECK_EQ(dsp::bound_bin(256), 63);
  CHECK_EQ(dsp::bound_bin(1000), 63);
}

// THRESHOLD 4.0 and E = 100 on every code give T x E = 102,400. Code 0 has windows at 50 and 80
// with excesses 1024 and 512, code 1 one window at 50 with 512, and code 2 is judged at p* = 60,
// which lies in bin 33 of code 0's first window (d = 10) and bin 29 of its second (d = -20).
void guard_terms() {
  bool enabled[3] = {true, true, true};
  Bounds bounds(3);
  bounds.fill(0, 2, 200);
  bounds.set(0, 2, 33, 10);
  bounds.set(0, 2, 29, 20);
  bounds.fill(1, 2, 30);
  // A code's own row and the rows onto the stronger codes are never used here
  bounds.fill(2, 2, 255);
  bounds.fill(2, 0, 0);
  bounds.fill(2, 1, 0);

  auto victim = [](uint64_t energy) { return detected_code(energy, 60, 100, {{60, 5000}, {90, 4000}}); };
  auto judge = [&](uint32_t share, uint64_t energy, const Bounds& table, uint64_t second = 512) {
    dsp::CodeResult results[3] = {detected_code(9000, 50, 100, {{50, 1024}, {80, 512}}),
                                  detected_code(8000, 50, 100, {{50, second}}), victim(energy)};
    dsp::leakage_guard(results, enabled, 3, guard_settings(1024, share, 0), table.words.data());
    CHECK_EQ(results[0].status, dsp::kAccepted);
    CHECK_EQ(results[1].status, dsp::kAccepted);
    return results[2].status;
  };

  // t0 = 10 x 1024 + 20 x 512 = 20,480 is the largest, t1 = 30 x 512 = 15,360. The limit is
  // 122,880 + GUARD_SHARE x 15,360 / 256: 480, 495 and 540 x 256 at shares 0, 64 and 256.
  const uint32_t shares[5] = {0, 64, 256, 300, 511};
  const uint64_t limits[5] = {480, 495, 540, 540, 540};
  for (int i = 0; i < 5; ++i) {
    CHECK_EQ(judge(shares[i], limits[i], bounds), dsp::kGuarded);
    CHECK_EQ(judge(shares[i], limits[i] + 1, bounds), dsp::kAccepted);
  }

  // With code 1's bound at 100 its term of 51,200 is the largest and taken whole: 600 and 620
  Bounds larger = bounds;
  larger.fill(1, 2, 100);
  CHECK_EQ(judge(0, 600, larger), dsp::kGuarded);
  CHECK_EQ(judge(0, 601, larger), dsp::kAccepted);
  CHECK_EQ(judge(64, 620, larger), dsp::kGuarded);
  CHECK_EQ(judge(64, 621, larger), dsp::kAccepted);

  // The share is rounded down: t1 = 2 x 511 = 1022 and 64 x 1022 / 256 = 255.5 give a limit of
  // 123,135, so 256 x 481 = 123,136 is above it
  Bounds small = bounds;
  small.fill(1, 2, 2);
  CHECK_EQ(judge(64, 480, small, 511), dsp::kGuarded);
  CHECK_EQ(judge(64, 481, small, 511), dsp::kAccepted);

  // Code 1 not detected: its row adds nothing, so the limit is 122,880 at every share
  dsp::CodeResult results[3] = {detected_code(9000, 50, 100, {{50, 1024}, {80, 512}}),
                                detected_code(80, 50, 100, {{50, 512}}), victim(481)};
  results[1].status = dsp::kNotDetected;
  results[1].detected = false;
  dsp::leakage_guard(results, enabled, 3, guard_settings(1024, 256, 0), bounds.words.data());
  CHECK_EQ(results[2].status, dsp::kAccepted);

  // Bounds of 0 everywhere mean no guard: a code just above its threshold beside a strong one is kept
  Bounds none(3);
  dsp::CodeResult weak[3] = {detected_code(900000, 50, 100, {{50, 899600}}),
                             detected_code(800000, 60, 100, {{60, 799600}}), victim(401)};
  dsp::leakage_guard(weak, enabled, 3, guard_settings(1024, 256, 0), none.words.data());
  CHECK_EQ(weak[2].status, dsp::kAccepted);
}

// The collision window is judged at p_far with its own bins. Code 0 has one window at 50 with
// excess 1024, code 1 has p* = 60 (bin 33) and p_far = 200 (bin 50).
void guard_far_position() {
  bool enabled[2] = {true, true};
  auto judge = [&](uint32_t at_peak, uint32_t at_far, uint64_t energy, uint64_t far) {
    Bounds bounds(2);
    bounds.fill(0, 1, 255);
    bounds.set(0, 1, 33, at_peak);
    bounds.set(0, 1, 50, at_far);
    dsp::CodeResult results[2] = {detected_code(9000, 50, 100, {{50, 1024}}), detected_code(energy, 60, 100)};
    results[1].far_energy = far;
    results[1].far_position = 200;
    results[1].far_strong = true;
    results[1].status = dsp::kCollided;
    dsp::leakage_guard(results, enabled, 2, guard_settings(1024, 64, 0), bounds.words.data());
    return results[1].status;
  };
  // Limits 800 x 256 at p* (bound 100) and 440 x 256 at p_far (bound 10): a far window of 441
  // collides although it is far below the limit at p*, and one of 440 does not
  CHECK_EQ(judge(100, 10, 801, 440), dsp::kAccepted);
  CHECK_EQ(judge(100, 10, 801, 441), dsp::kCollided);
  CHECK_EQ(judge(100, 10, 800, 441), dsp::kGuarded);
  // The reverse: the far window clears the limit at p* (440) but not its own (800)
  CHECK_EQ(judge(10, 100, 801, 800), dsp::kAccepted);
  CHECK_EQ(judge(10, 100, 801, 801), dsp::kCollided);
}

}  // namespace

int main() {
  censoring();
  floor_update();
  threshold();
  energy_window();
  collision();
  timing();
  ties();
  leakage();
  leakage_bound();
  leakage_collided();
  excess_windows();
  lag_bins();
  guard_terms();
  guard_far_position();
  return check::finish("test_resolver");
}
