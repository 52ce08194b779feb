// Grouping and record reference
#pragma once

#include <algorithm>
#include <cstdint>
#include <numeric>
#include <vector>

namespace meta {

struct Detection {
  int scale;
  int x;
  int y;
  int score;
};

static const int64_t scale_factor[9] = {65536,  92682,  131072, 185364, 262144,
                                        370728, 524288, 741455, 1048576};
static const int scale_width[9] = {1280, 905, 639, 451, 318, 224, 158, 111, 78};
static const int scale_height[9] = {720, 509, 359, 253, 178, 125, 88, 62, 43};

inline int full_position(int value, int scale) {
  return static_cast<int>((value * scale_factor[scale] + 32768) / 65536);
}

inline int side(int scale) { return full_position(24, scale); }

inline bool linked(const Detection &a, const Detection &b) {
  int64_t ax = full_position(a.x, a.scale), ay = full_position(a.y, a.scale), az = side(a.scale);
  int64_t bx = full_position(b.x, b.scale), by = full_position(b.y, b.scale), bz = side(b.scale);
  int64_t width = std::max<int64_t>(0, std::min(ax + az, bx + bz) - std::max(ax, bx));
  int64_t height = std::max<int64_t>(0, std::min(ay + az, by + bz) - std::max(ay, by));
  return 4 * width * height >= az * az + bz * bz;
}

// best member first: higher score, then lower scale, y, x
inline bool better(const Detection &a, const Detection &b) {
  if (a.score != b.score) return a.score > b.score;
  if (a.scale != b.scale) return a.scale < b.scale;
  if (a.y != b.y) return a.y < b.y;
  return a.x < b.x;
}

inline uint32_t crc_byte(uint32_t crc, uint8_t value) {
  crc ^= value;
  for (int bit = 0; bit < 8; bit++) crc = (crc & 1) ? (crc >> 1) ^ 0xEDB88320u : crc >> 1;
  return crc;
}

struct Result {
  bool limit = false;
  int raw = 0;
  std::vector<uint8_t> bytes;
  uint32_t crc = 0xFFFFFFFFu;
  int records = 0;
  int groups = 0;
};

inline Result group(const std::vector<Detection> &detections, int frame_width) {
  Result result;
  result.raw = static_cast<int>(detections.size());
  if (detections.size() > 256) {
    result.limit = true;
    return result;
  }

  // connected components
  size_t count = detections.size();
  std::vector<int> parent(count);
  std::iota(parent.begin(), parent.end(), 0);
  auto find = [&](int node) {
    while (parent[node] != node) node = parent[node] = parent[parent[node]];
    return node;
  };
  for (size_t a = 0; a < count; a++)
    for (size_t b = a + 1; b < count; b++)
      if (linked(detections[a], detections[b])) parent[find(a)] = find(b);

  // best member and member count per group
  std::vector<int> best(count, -1), members(count, 0);
  for (size_t node = 0; node < count; node++) {
    int root = find(node);
    members[root]++;
    if (best[root] < 0 || better(detections[node], detections[best[root]])) best[root] = node;
  }
  std::vector<int> winners;
  for (size_t node = 0; node < count; node++)
    if (best[node] >= 0) winners.push_back(node);
  result.groups = static_cast<int>(winners.size());

  int capacity = std::min(256, (4 * frame_width - 16) / 16);
  if (result.groups > capacity) {
    result.limit = true;
    return result;
  }

  // sort by the best member's scale, y, x
  std::sort(winners.begin(), winners.end(), [&](int a, int b) {
    const Detection &da = detections[best[a]], &db = detections[best[b]];
    if (da.scale != db.scale) return da.scale < db.scale;
    if (da.y != db.y) return da.y < db.y;
    return da.x < db.x;
  });

  for (int root : winners) {
    const Detection &d = detections[best[root]];
    uint32_t fields[] = {static_cast<uint32_t>(full_position(d.x, d.scale)),
                         static_cast<uint32_t>(full_position(d.y, d.scale)),
                         static_cast<uint32_t>(side(d.scale)),
                         static_cast<uint32_t>(d.x),
                         static_cast<uint32_t>(d.y)};
    for (uint32_t field : fields) {
      result.bytes.push_back(field & 0xFF);
      result.bytes.push_back(field >> 8);
    }
    result.bytes.push_back(static_cast<uint8_t>(d.scale));
    result.bytes.push_back(members[root] & 0xFF);
    result.bytes.push_back(members[root] >> 8);
    uint32_t score = static_cast<uint32_t>(d.score) & 0xFFFFFF;
    result.bytes.push_back(score & 0xFF);
    result.bytes.push_back((score >> 8) & 0xFF);
    result.bytes.push_back(score >> 16);
  }
  for (uint8_t value : result.bytes) result.crc = crc_byte(result.crc, value);
  result.records = static_cast<int>(winners.size());
  return result;
}

}  // namespace meta
