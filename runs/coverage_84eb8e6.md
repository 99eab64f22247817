# Line coverage of the CI set on 84eb8e6

`make -f tb/Makefile coverage JOBS=3` on a clean clone of 84eb8e6, the
commit of the release run of 1.1, ran the 39 tests of the CI set with
Verilator line coverage, all passing, beside the release run on the same
machine (24 min). The figure is 95.5 %, above the 90 % that the release
needs.

```
rtl/ total                                 3919   3743    95.5%

unit                                                          lines    hit  percent
deinterleaver                                                   118    116    98.3%
demultiplexer_and_fifos                                         796    762    95.7%
ethernet_merge_and_mac                                          618    573    92.7%
lane_capture                                                    694    669    96.4%
registers_spi_health_resets                                     672    642    95.5%
return_framer                                                   107    105    98.1%
rs_decoder                                                      204    204   100.0%
video_buffers_and_port                                          550    512    93.1%
```

Every file shared by two or more units was fully covered, and so were the
new `stamp_marks`, `eth_downstream` and `eth_transmit`.

| Commit | Lines | Hit | Coverage |
|---|---|---|---|
| f1630de | 3,375 | 3,208 | 95.1 % |
| 84eb8e6 | 3,919 | 3,743 | 95.5 % |

Unit by unit the lines not reached number 2, 34, 45, 25, 30, 2 and 38, the
same as on f1630de apart from the lane capture, and the reasons given in
`runs/coverage_dcb8489.md` stand for them. In the lane capture the new
training search replaced the old search's unreached lines with its own: the
start tap function's case labels, the second round, which accepts a cut window (lines
434 to 439 and 477 to 482 of `lane_pair_aligner`), and a verification that
fails after centring (531 to 533). No top-level test uses a tap step that
leaves no whole eye copy in range; the lane unit test `fine_taps` reaches
the second round. The list is in `uncovered.txt` of the report folder.
