// CSI-2 packet coding
#pragma once

#include <cstdint>
#include <string>
#include <vector>

namespace ks {

enum DataType : uint8_t {
    kFrameStart = 0x00,
    kFrameEnd = 0x01,
    kGenericShort1 = 0x08,
    kEmbedded8 = 0x12,
    kYuv422 = 0x1E,
};

struct Packet {
    uint8_t virtual_channel = 0;
    uint8_t data_type = 0;
    uint16_t word_count = 0;  // data field of a short packet
    std::vector<uint8_t> payload;

    bool is_long() const { return data_type >= 0x10; }
};

uint8_t header_ecc(uint32_t header24);

// Return 0 clean, 1 corrected, 2 uncorrectable.  The header is fixed in place.
int correct_header(uint32_t& header24, uint8_t ecc);

uint16_t payload_crc(const uint8_t* data, size_t size);

// Bytes of a packet as they enter lane distribution
std::vector<uint8_t> encode_packet(const Packet& packet);

std::string describe(const Packet& packet);

}  // namespace ks
