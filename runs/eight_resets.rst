Eight resets
============

This file is generated from the RTL and the final netlist of run layout-78 by this command::

    make check-resets LAYOUT_RUN=layout-78

It is the record of the release layout.

The testbench's ``eight_resets`` run (case ``stream_m1``, M = 1, the reference lane 12
words behind the earliest lane) starts the block and then asserts ``core_rst_n`` shortly
before each of eight markers of the reference lane, so that every restart releases on the
next frame and delivers it. It runs once at +100 and once at -100 ppm on the lane clocks.
A probe beside the testbench follows the release register and the read strobe of the
frame timing, and the testbench gives the frame starts at the pins.

For each release the table gives the time at which the release read starts, and its
distance in core cycles from the release of ``core_rst_n`` (after reset). The lane-pin-to-
release latency (pin to release) runs from the launch of pos 54 of the release frame at the
reference lane's pin to the start of the release read, and must stay within one core cycle
over all releases. The release-to-pins latency has two parts: the valid cycles from the
release read to the read of the word that comes D lane words after pos 65, then the core
cycles from that read to the cycle in which ``dec_frame_start`` is high. Both must be
identical after every reset. The last column counts all core cycles from the release read
to ``dec_frame_start``, which include the idle cycles among the valid ones and so may move
by one.

RTL
---

At -100 ppm, core period 9.411 ns, eight resets within 30427 core cycles, 31329 to the first output after the last: pass.

====== ===== ============ =========== =================== ============ ================ ===========
reset  frame release (ns) after reset pin to release (ns) valid cycles then core cycles core cycles
====== ===== ============ =========== =================== ============ ================ ===========
start  0     2087.867     -           171.316             299          15               333
1      1     43053.950    482.2       173.302             299          15               333
2      2     84020.033    337.4       175.289             299          15               333
3      3     124986.116   519.1       177.276             299          15               332
4      4     165942.788   467.4       169.851             299          15               333
5      5     206908.871   363.4       171.838             299          15               333
6      6     247874.954   297.5       173.824             299          15               333
7      7     288841.037   509.2       175.811             299          15               333
8      8     329807.120   518.4       177.798             299          15               332
------ ----- ------------ ----------- ------------------- ------------ ---------------- -----------
spread                                7.947 (0.84 cycle)  0            0                1
====== ===== ============ =========== =================== ============ ================ ===========

At +100 ppm, core period 9.411 ns, eight resets within 30594 core cycles, 31294 to the first output after the last: pass.

====== ===== ============ =========== =================== ============ ================ ===========
reset  frame release (ns) after reset pin to release (ns) valid cycles then core cycles core cycles
====== ===== ============ =========== =================== ============ ================ ===========
start  0     2089.853     -           172.883             299          15               333
1      1     43046.525    455.4       173.650             299          15               333
2      2     84003.197    407.1       174.418             299          15               333
3      3     124959.869   353.4       175.185             299          15               333
4      4     165916.541   437.2       175.953             299          15               332
5      5     206873.213   368.4       176.721             299          15               332
6      6     247829.885   286.4       177.488             299          15               332
7      7     288777.146   479.4       168.845             299          15               333
8      8     329733.818   314.4       169.612             299          15               333
------ ----- ------------ ----------- ------------------- ------------ ---------------- -----------
spread                                8.643 (0.92 cycle)  0            0                1
====== ===== ============ =========== =================== ============ ================ ===========

Final netlist (build/nadir_demod/final/final.v)
-----------------------------------------------

At -100 ppm, core period 9.411 ns, eight resets within 30427 core cycles, 31329 to the first output after the last: pass.

====== ===== ============ =========== =================== ============ ================ ===========
reset  frame release (ns) after reset pin to release (ns) valid cycles then core cycles core cycles
====== ===== ============ =========== =================== ============ ================ ===========
start  0     2087.867     -           171.316             299          15               333
1      1     43053.950    482.2       173.302             299          15               333
2      2     84020.033    337.4       175.289             299          15               333
3      3     124986.116   519.1       177.276             299          15               332
4      4     165942.788   467.4       169.851             299          15               333
5      5     206908.871   363.4       171.838             299          15               333
6      6     247874.954   297.5       173.824             299          15               333
7      7     288841.037   509.2       175.811             299          15               333
8      8     329807.120   518.4       177.798             299          15               332
------ ----- ------------ ----------- ------------------- ------------ ---------------- -----------
spread                                7.947 (0.84 cycle)  0            0                1
====== ===== ============ =========== =================== ============ ================ ===========

At +100 ppm, core period 9.411 ns, eight resets within 30594 core cycles, 31294 to the first output after the last: pass.

====== ===== ============ =========== =================== ============ ================ ===========
reset  frame release (ns) after reset pin to release (ns) valid cycles then core cycles core cycles
====== ===== ============ =========== =================== ============ ================ ===========
start  0     2089.853     -           172.883             299          15               333
1      1     43046.525    455.4       173.650             299          15               333
2      2     84003.197    407.1       174.418             299          15               333
3      3     124959.869   353.4       175.185             299          15               333
4      4     165916.541   437.2       175.953             299          15               333
5      5     206873.213   368.4       176.721             299          15               332
6      6     247829.885   286.4       177.488             299          15               332
7      7     288786.557   480.4       178.256             299          15               332
8      8     329743.229   315.4       179.023             299          15               332
------ ----- ------------ ----------- ------------------- ------------ ---------------- -----------
spread                                6.140 (0.65 cycle)  0            0                1
====== ===== ============ =========== =================== ============ ================ ===========

Result: pass.
