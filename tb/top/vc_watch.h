// Virtual channel watch of both ports
#pragma once

#include <array>
#include <cstdint>
#include <string>
#include <utility>
#include <vector>

#include "harness.h"

namespace ks {

// One received packet, or the loss of a port's link, in arrival order
struct VcEvent {
    uint64_t time_ps = 0;
    int port = 0;
    bool link_down = false;
    uint8_t vc = 0;
    uint8_t type = 0;
    uint16_t field = 0;
};

// One frame of a port and virtual channel as an SoC receiver sorts it
struct VcFrame {
    int port = 0;
    int vc = 0;
    uint16_t number = 0;
    uint64_t start_ps = 0;
    uint64_t end_ps = 0;
    int lines = 0;
    bool ended = false;
    bool cut = false;  // the port's link went down inside it
    int channel = -1;  // -1 when no channel's frame start fits, -2 when several do
};

struct VcSorting {
    std::vector<VcFrame> frames;
    std::vector<std::string> reopened;  // a frame start on a VC already open on its port
    std::vector<std::string> outside;   // a packet on a VC with no open frame
};

// Sort the events into frames. A link loss closes every open VC of its port.
VcSorting sort_frames(const std::vector<VcEvent>& events);

// Records both ports and the frame start ticks of every channel's model. It
// chains the harness hooks, so construct it after any watcher that sets them
// without chaining.
class VcWatch {
  public:
    explicit VcWatch(Harness& bench);

    std::vector<VcEvent> events;

    // frame start ticks of each channel: time and frame number
    std::array<std::vector<std::pair<uint64_t, uint16_t>>, 4> ticks;

    // Frames with their channel, found from the port, VC and number and the
    // registers in force at the start entry. A planted value is XORed into
    // every expected VC.
    VcSorting sorted(uint8_t planted_vc = 0) const;

    // Channel of a frame start seen on a port and VC, -1 when none fits and -2
    // when several do
    int channel_of(int port, int vc, uint16_t number, uint64_t time_ps, uint8_t planted_vc = 0) const;

    // frame start ticks of channel c in a window that no received frame answers
    std::vector<uint64_t> not_sent(const VcSorting& sorting, int c, uint64_t from_ps, uint64_t to_ps) const;

    // a frame of channel c open on either port at this time
    bool open_at(const VcSorting& sorting, int c, uint64_t time_ps) const;

    // No frame start on an open VC, no packet outside a frame, and every frame
    // on the port and VC of the maps, each with its negative
    void check(const std::string& name, uint64_t stop_ps);

    // The first frame start tick of each channel in a window, and whether a
    // received frame answers it: 1 sent, 0 skipped, -1 no tick
    std::array<int, 4> first_decisions(const VcSorting& sorting, uint64_t from_ps, uint64_t to_ps,
                                       std::string& listed) const;

    // Every frame that a link loss of the port cuts between from_ps and to_ps
    // counts as sent: its channel skips the next frame and sends the one after.
    // Fails when no frame was cut.
    bool cut_counts_as_sent(const VcSorting& sorting, int port, uint64_t from_ps, uint64_t to_ps,
                            std::string& listed) const;

    // A copy of the sorting in which the first frame cut as above is followed
    // by a sent frame, for the negative case
    VcSorting with_frame_after_cut(const VcSorting& sorting, int port, uint64_t from_ps, uint64_t to_ps) const;

  private:
    bool fits(int c, uint64_t tick_ps, int port, int vc, uint64_t time_ps, uint8_t planted_vc) const;

    Harness& bench_;
    std::array<bool, 2> running_{};
};

// Channels 0 and 2 send their first frame after a reset, 1 and 3 skip it.
inline bool split_by_number(const std::array<int, 4>& sent) { return sent == std::array<int, 4>{{1, 0, 1, 0}}; }

// Port and VC that the registers give channel c's next frame, -1 for no port
int effective_port(uint8_t port_map, uint8_t port_down, int c);
int frame_vc(uint8_t vc_map, uint8_t vc_map_failover, uint8_t port_down, int c);

}  // namespace ks
