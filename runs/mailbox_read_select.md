# Mailbox read select per camera

A copy of the RTL whose TX_CONTROL read select in `regs_mailbox` takes every
camera except the one addressed passed the whole CI set. With that fault a
read of camera k's TX_CONTROL returns the OR of the other three cameras'
kind and length. No CI test wrote different TX_CONTROL values into the four
mailboxes and read them back, so every read saw zeros on both sides.

`mailbox_registers` now does that with every camera stopped. Each camera
gets its own TX_CONTROL and TX_DATA, one-hot per camera in each field, so no
camera's value equals another's or the OR of the other three. Camera k then
gets k + 1 refused sends, which give each TX_STATUS a count of its own.
The tables and checks are in `tb/README.md`.

## Runs

Each faulty copy is the tree of 0d9fe97 with one line of `regs_mailbox`
changed from `camera == 2'(index)` to `camera != 2'(index)`, built and run
with `make -f tb/Makefile run TEST=mailbox_registers` in a folder outside the
repository. The RX_STATUS copy was also run with the CI tests that read
RX_STATUS while messages wait.

| Copy | Test | Result | First FAIL line |
|---|---|---|---|
| none (0d9fe97) | `mailbox_registers` | passes, 1,198.7 us simulated, 25 to 28 s | |
| TX_CONTROL select | `mailbox_registers` | 16 failures | `FAIL mailbox read back: camera 0 TX_CONTROL reads 0x003800ee in a single read, expected 0x00040011` |
| TX_STATUS select | `mailbox_registers` | 8 failures | `FAIL mailbox refusals: camera 0 TX_STATUS reads 0x80070200 in a single read, expected 0x80010200` |
| RX_STATUS select | `mailbox_registers` | passes | |
| RX_STATUS select | `rx_status_reset` | 1 failure | `FAIL abort: camera 2's message never reached its mailbox` |
| RX_STATUS select | `control_upstream` | fails | `FAIL control: camera 2 message 1: kind 0x20 and 92 bytes, reference kind 0x20 and 44 bytes` |
| RX_STATUS select | `control_drops` | 3 failures | `FAIL CONTROL_EVENTS: camera 2: 31 taken and 12 dropped at the end` |

`mailbox_registers` cannot see the RX_STATUS fault, because RX_STATUS reads
0 in every camera while no message waits. The three tests that receive
messages catch it. The TX_STATUS fault shows only after the refusals, since
every camera reads 0x00000200 before them, and the reset-value reads at the
start of the test catch none of the three faults for the same reason.

## Not checked

RX_DATA is not judged, because its words carry no meaning while no message
waits. Writes to the offsets that read as zero, TX_CONTROL bits that the
register map leaves undescribed (15:8 and 30:23) and a TX_CONTROL write with
bit 31 clear and an illegal length are not tried.
