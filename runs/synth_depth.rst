Window depth from the first synthesis
-------------------------------------

The first synthesis ran at WINDOW_DEPTH 64, on the slow corner with the LVT and SLVT libraries and the registers kept.
It gave 42,067 standard cells (7,395 um2), against the plan's 52,000.
We then synthesized at 80, the top of the accepted range, which gave 44,796 cells (7,878 um2).

==================  ==========  ==========
Unit                64          80
==================  ==========  ==========
``zns_window``      8,092       9,806
``zns_reorder``     3,091       3,684
``zns_hold_queue``  2,436       2,525
``zns_dispatch``    5,010       5,185
``zns_regs``        5,025       5,117
``zns_map_pipe``    4,313       4,285
``zns_zone_alloc``  3,929       3,921
``zns_gc_port``     2,775       2,794
``zns_noc_if``      1,706       1,713
``zns_intake``      1,376       1,394
``zns_reg_bridge``  494         487
top and wrappers    3,820       3,885
total               42,067      44,796
==================  ==========  ==========

Each entry costs about 170 cells, so 52,000 would need a depth of about 122.
The range stops at 80, so the default is 80 and the count is tracked against 52,000 here.
At 80 the reorder macros are ``fakeregfile_128x64``, of which 80 words are used.
The map-side FIFOs (dispatch and GC) came in above the plan's estimates because they are 24 words deep and take up to eight words in one cycle.
