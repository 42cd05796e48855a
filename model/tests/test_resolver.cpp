// Resolver on hand-made profiles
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
  CHECK_EQ(dsp::update_floor(12345, 100, true, 2), 25600);
  CHECK_EQ(dsp::update_floor(25600, 200, false, 2), 32000);
  CHECK_EQ(dsp::update_floor(32000, 0, false, 2), 24000);
  CHECK_EQ(dsp::update_floor(1001, 0, false, 1), 500);
  CHECK_EQ(dsp::update_floor(1001, 0, false, 0), 0);
  CHECK_EQ(dsp::update_floor(25600, 101, false, 7), 25602);

  // Floor state across subframes and a restart
  dsp::ResolverSettings s = settings();
  Profile flat(32, 100);
  dsp::CodeResult first = dsp::resolve_profile(flat.data(), 32, s, 0, true);
  CHECK_EQ(first.floor, 25600);
  Profile louder(32, 500);
  dsp::CodeResult second = dsp::resolve_profile(louder.data(), 32, s, first.floor, false);
  CHECK_EQ(second.floor, 25600 + (128000 - 25600) / 4);
  CHECK_EQ(second.effective, 500);
  dsp::CodeResult quieter = dsp::resolve_profile(flat.data(), 32, s, second.floor, false);
  CHECK_EQ(quieter.floor, 51200 + ((25600 - 51200) >> 2));
  CHECK_EQ(quieter.effective, 175);
  CHECK(!quieter.restart);
  dsp::CodeResult again = dsp::resolve_profile(flat.data(), 32, s, second.floor, true);
  CHECK_EQ(again.floor, 25600);
  CHECK(again.restart);
}

// Threshold against the larger of floor and level, strictly above
void threshold() {
  dsp::ResolverSettings s = settings();
  Profile profile(32, 100);
  profile[10] = 500;
  // M0 = 3600 / 32 = 112, 500 is censored, L = 100: 256 x 500 > 1024 x 100
  dsp::CodeResult result = dsp::resolve_profile(profile.data(), 32, s, 0, true);
  CHECK_EQ(result.level.mean, 112);
  CHECK_EQ(result.effective, 100);
  CHECK(result.detected);
  CHECK_EQ(result.position, 10);
  CHECK_EQ(result.status, dsp::kAccepted);

  // A floor below the level leaves E at the level
  result = dsp::resolve_profile(profile.data(), 32, s, 90 * 256, false);
  CHECK_EQ(result.floor, 90 * 256 + 640);
  CHECK_EQ(result.effective, 100);
  CHECK(result.detected);

  // A floor of 130 moving slowly: F = 33280 - 60, E = 129 hides the peak
  s.floor_shift = 7;
  result = dsp::resolve_profile(profile.data(), 32, s, 130 * 256, false);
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
  dsp::CodeResult result = dsp::resolve_profile(spread.data(), 64, s, 0, true);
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
  dsp::CodeResult result = dsp::resolve_profile(at.data(), 64, s, 0, true);
  CHECK(result.detected);
  CHECK(result.collided);
  CHECK_EQ(result.status, dsp::kCollided);
  CHECK_EQ(result.far_energy, 600);
  CHECK(result.far_strong);

  Profile inside = profile;
  inside[13] = 600;
  result = dsp::resolve_profile(inside.data(), 64, s, 0, true);
  CHECK(!result.collided);
  CHECK_EQ(result.status, dsp::kAccepted);

  Profile before = profile;
  before[12] = 600;
  result = dsp::resolve_profile(before.data(), 64, s, 0, true);
  CHECK(result.collided);

  // Collision ratio: 256 x 500 >= 128 x 1000 collides, 499 does not
  Profile ratio = profile;
  ratio[40] = 500;
  result = dsp::resolve_profile(ratio.data(), 64, s, 0, true);
  CHECK(result.collided);
  ratio[40] = 499;
  result = dsp::resolve_profile(ratio.data(), 64, s, 0, true);
  CHECK(!result.collided);

  // A multipath window of 0 is applied as written: the strongest window collides with itself
  s.multipath_window = 0;
  result = dsp::resolve_profile(profile.data(), 64, s, 0, true);
  CHECK(result.collided);
  s.multipath_window = 8;

  // A far peak below threshold never collides: L = 10 here, threshold 40
  s.collision_ratio = 0;
  Profile weak = profile;
  weak[50] = 40;
  result = dsp::resolve_profile(weak.data(), 64, s, 0, true);
  CHECK(!result.collided);
  weak[50] = 41;
  result = dsp::resolve_profile(weak.data(), 64, s, 0, true);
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
  dsp::CodeResult result = dsp::resolve_profile(profile.data(), 64, s, 0, true);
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
  dsp::CodeResult result = dsp::resolve_profile(profile.data(), 64, s, 0, true);
  CHECK_EQ(result.position, 20);
  CHECK(!result.collided);

  s.energy_window = 2;
  Profile flat_top(64, 10);
  flat_top[30] = 500;
  flat_top[31] = 500;
  flat_top[32] = 500;
  result = dsp::resolve_profile(flat_top.data(), 64, s, 0, true);
  CHECK_EQ(result.position, 30);
  CHECK_EQ(result.energy, 1000);
}

const uint32_t kNoBounds[8] = {};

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

  // 256 x 100 = 25600 < 26 x 1000, and a code that was not detected does not set Pmax
  dsp::CodeResult guarded[4] = {results[0], results[1], results[2], results[3]};
  dsp::leakage_guard(guarded, enabled, 4, 26, kNoBounds, 0);
  CHECK_EQ(guarded[0].status, dsp::kAccepted);
  CHECK_EQ(guarded[1].status, dsp::kGuarded);
  CHECK_EQ(guarded[2].status, dsp::kNotDetected);
  CHECK_EQ(guarded[3].status, dsp::kAccepted);

  dsp::CodeResult kept[4] = {results[0], results[1], results[2], results[3]};
  dsp::leakage_guard(kept, enabled, 4, 25, kNoBounds, 0);
  CHECK_EQ(kept[1].status, dsp::kAccepted);

  // The strongest code is never guarded by itself, even with a ratio of 1.0
  dsp::CodeResult one[1] = {results[0]};
  bool only[1] = {true};
  dsp::leakage_guard(one, only, 1, 256, kNoBounds, 0);
  CHECK_EQ(one[0].status, dsp::kAccepted);
}

void leakage_collided() {
  // Ghosts beside one access: 256 x 100 < 26 x 1000 is guarded, 256 x 102 = 26112 stays collided
  dsp::CodeResult ghosts[3];
  bool enabled[3] = {true, true, true};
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
  dsp::leakage_guard(ghosts, enabled, 3, 26, kNoBounds, 0);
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
  dsp::leakage_guard(strong, enabled, 3, 64, kNoBounds, 0);
  CHECK_EQ(strong[0].status, dsp::kCollided);
  CHECK_EQ(strong[1].status, dsp::kGuarded);
  CHECK_EQ(strong[2].status, dsp::kAccepted);
}

void leakage_bound() {
  // THRESHOLD 2.5 and E = 10 give 6400, so code 0's excess is 825 - 25 = 800. Code 1 at
  // 256 x 100 = 6400 + 24 x 800 is guarded, and kept with a bound of 23. Code 0 is judged against
  // code 1's excess of 75, so even a bound of 511 keeps it, and a code that was not detected adds
  // nothing.
  dsp::CodeResult results[3];
  bool enabled[3] = {true, true, true};
  results[0].status = dsp::kAccepted;
  results[0].energy = 825;
  results[0].effective = 10;
  results[1].status = dsp::kAccepted;
  results[1].energy = 100;
  results[1].effective = 10;
  results[2].status = dsp::kNotDetected;
  results[2].energy = 5000;
  results[2].effective = 10;

  const uint32_t at_limit[3] = {511, 24, 0};
  dsp::CodeResult guarded[3] = {results[0], results[1], results[2]};
  dsp::leakage_guard(guarded, enabled, 3, 0, at_limit, 640);
  CHECK_EQ(guarded[0].status, dsp::kAccepted);
  CHECK_EQ(guarded[1].status, dsp::kGuarded);
  CHECK_EQ(guarded[2].status, dsp::kNotDetected);

  const uint32_t below[3] = {511, 23, 0};
  dsp::CodeResult kept[3] = {results[0], results[1], results[2]};
  dsp::leakage_guard(kept, enabled, 3, 0, below, 640);
  CHECK_EQ(kept[1].status, dsp::kAccepted);

  // The excesses of the other codes add up: code 1 against two codes of excess 800 each is at
  // 6400 + 12 x 1600 = 256 x 100, where either one alone would keep it
  dsp::CodeResult three[3] = {results[0], results[1], results[0]};
  const uint32_t summed[3] = {0, 12, 0};
  dsp::leakage_guard(three, enabled, 3, 0, summed, 640);
  CHECK_EQ(three[1].status, dsp::kGuarded);
  CHECK_EQ(three[0].status, dsp::kAccepted);
  CHECK_EQ(three[2].status, dsp::kAccepted);

  // Two equal codes with a bound of 1.0 and no threshold guard each other
  // A second window that clears the threshold but not the raised limit is no collision.
  // Code 1's limit is 25,600 when the bound is 24.
  dsp::CodeResult pair[3] = {results[0], results[1], results[2]};
  pair[1].energy = 101;
  pair[1].far_energy = 100;
  pair[1].far_strong = true;
  pair[1].status = dsp::kCollided;
  dsp::leakage_guard(pair, enabled, 3, 0, at_limit, 640);
  CHECK_EQ(pair[1].status, dsp::kAccepted);
  pair[1].far_energy = 101;
  pair[1].status = dsp::kCollided;
  dsp::leakage_guard(pair, enabled, 3, 0, at_limit, 640);
  CHECK_EQ(pair[1].status, dsp::kCollided);

  const uint32_t full[3] = {256, 256, 0};
  dsp::CodeResult twins[3] = {results[0], results[0], results[2]};
  dsp::leakage_guard(twins, enabled, 3, 0, full, 0);
  CHECK_EQ(twins[0].status, dsp::kGuarded);
  CHECK_EQ(twins[1].status, dsp::kGuarded);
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
  return check::finish("test_resolver");
}
