# Line coverage of the CI set on de7b715

`make -f tb/Makefile coverage JOBS=3` on a clean clone of de7b715 ran the 43
tests of the CI set with Verilator line coverage, all passing, beside the
release run of the same commit on the same machine (18 min 25 s). The figure
is 96.7 %, above the 90 % that the release needs.

```
rtl/ total                                 3922   3793    96.7%

unit                                                          lines    hit  percent
deinterleaver                                                   118    116    98.3%
demultiplexer_and_fifos                                         798    764    95.7%
ethernet_merge_and_mac                                          619    598    96.6%
lane_capture                                                    694    669    96.4%
registers_spi_health_resets                                     672    664    98.8%
return_framer                                                   107    105    98.1%
rs_decoder                                                      204    204   100.0%
video_buffers_and_port                                          550    513    93.3%
```

Every file shared by two or more units was fully covered. The four register
tests added with de7b715 (`rx_status_reset`, `table_command_values`,
`table_entry_removed` and `searching_in_lane_reset`) reach the address
table's host access and more of the register block, which now misses 8
lines against 30 on 84eb8e6, and the merge and MAC 21 against 45. The two
stale-status tests of f442a54 came after this run and are not in it. The
unreached lines are in `uncovered.txt` of the report folder, and the reasons
in `runs/coverage_84eb8e6.md` stand for the units whose counts did not move.

| Commit | Lines | Hit | Coverage |
|---|---|---|---|
| f1630de | 3,375 | 3,208 | 95.1 % |
| 84eb8e6 | 3,919 | 3,743 | 95.5 % |
| de7b715 | 3,922 | 3,793 | 96.7 % |
