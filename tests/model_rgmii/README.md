# RGMII receiver model

`rgmii_rx_model.v` plays the PHY side of the transmit pins. It samples
`rgmii_txd` and `rgmii_tx_ctl` on both edges of `rgmii_txc` (low nibble and
`TX_EN` on the rising edge, high nibble and `TX_EN xor TX_ER` on the falling
edge), collects each frame and checks it. The payload of every good UDP
datagram is written to `PAYLOAD_FILE` as one line of hex bytes. It runs in
Icarus Verilog and in Verilator with `--timing`.

| Parameter | Default | Meaning |
| --- | --- | --- |
| `PAYLOAD_FILE` | `payloads.hex` | payloads of good frames, one line each |
| `FRAME_FILE` | empty | when set, every frame as its status byte in hex, a space, and its bytes from the destination address through the frame check sequence |
| `SETUP`, `HOLD` | 1.0 ns | shortest time from a data change to a clock edge and from a clock edge to a data change |
| `MIN_GAP` | 12 | shortest interframe gap in bytes |

A frame is good when its status is zero. The counters are outputs of 32 bits,
and each bad frame adds one to every counter whose check it fails.

| Status bit | Counter | Fault |
| --- | --- | --- |
| | `frames` | every frame seen |
| | `good_frames` | frames whose payload was written |
| 0x01 | `fcs_errors` | frame check sequence |
| 0x02 | `format_errors` | preamble, start delimiter, ethertype, IP version or protocol |
| 0x04 | `checksum_errors` | IPv4 header checksum, or a UDP checksum that is not zero and wrong |
| 0x08 | `length_errors` | frame under 64 bytes or, with its preamble, over 2,048 bytes, or IPv4 and UDP lengths that disagree with the frame |
| 0x10 | `coding_errors` | `TX_ER` during the frame |
| 0x20 | `gap_errors` | gap before the frame under `MIN_GAP` |
| 0x40 | `timing_errors` | setup or hold under the limit (counted per event) |
| 0x80 | `unknown_errors` | unknown level on a data or control pin (counted per byte) |

Timing and unknown levels are checked only once `rgmii_txc` has made a whole
transition from a known level. An unknown byte is dropped from the frame, so
that frame also fails its later checks.
