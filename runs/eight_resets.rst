Eight resets
============

This file is generated from the RTL and the final netlist of run layout-96 by this command::

    make check-resets LAYOUT_RUN=layout-96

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

At -100 ppm, core period 9.411 ns, eight resets within 30346 core cycles, 31106 to the first output after the last: pass.

====== ===== ============ =========== =================== ============ ================ ===========
reset  frame release (ns) after reset pin to release (ns) valid cycles then core cycles core cycles
====== ===== ============ =========== =================== ============ ================ ===========
start  0     2129.116     -           169.152             299          15               333
1      1     43095.199    248.1       171.139             299          15               333
2      2     84061.282    490.2       173.125             299          15               333
3      3     125027.365   315.3       175.112             299          15               333
4      4     165993.448   365.4       177.099             299          15               332
5      5     206950.120   297.4       169.674             299          15               333
6      6     247916.203   364.2       171.661             299          15               333
7      7     288882.286   361.3       173.647             299          15               333
8      8     329848.369   365.3       175.634             299          15               333
------ ----- ------------ ----------- ------------------- ------------ ---------------- -----------
spread                                7.947 (0.84 cycle)  0            0                1
====== ===== ============ =========== =================== ============ ================ ===========

At +100 ppm, core period 9.411 ns, eight resets within 30293 core cycles, 31136 to the first output after the last: pass.

====== ===== ============ =========== =================== ============ ================ ===========
reset  frame release (ns) after reset pin to release (ns) valid cycles then core cycles core cycles
====== ===== ============ =========== =================== ============ ================ ===========
start  0     2130.194     -           172.600             299          15               333
1      1     43086.866    320.3       173.368             299          15               333
2      2     84043.538    404.2       174.136             299          15               333
3      3     125000.210   511.3       174.903             299          15               333
4      4     165956.882   478.3       175.671             299          15               332
5      5     206913.554   533.4       176.438             299          15               332
6      6     247870.226   340.2       177.206             299          15               332
7      7     288826.898   261.2       177.974             299          15               332
8      8     329774.159   470.4       169.330             299          15               333
------ ----- ------------ ----------- ------------------- ------------ ---------------- -----------
spread                                8.644 (0.92 cycle)  0            0                1
====== ===== ============ =========== =================== ============ ================ ===========

Final netlist (build/nadir_demod/final/final.v)
-----------------------------------------------

At -100 ppm, core period 9.411 ns, eight resets within 30346 core cycles, 31106 to the first output after the last: pass.

====== ===== ============ =========== =================== ============ ================ ===========
reset  frame release (ns) after reset pin to release (ns) valid cycles then core cycles core cycles
====== ===== ============ =========== =================== ============ ================ ===========
start  0     2138.527     -           178.563             299          15               332
1      1     43095.199    248.1       171.139             299          15               333
2      2     84061.282    490.2       173.125             299          15               333
3      3     125027.365   315.3       175.112             299          15               333
4      4     165993.448   365.4       177.099             299          15               332
5      5     206959.531   298.4       179.085             299          15               332
6      6     247916.203   364.2       171.661             299          15               333
7      7     288882.286   361.3       173.647             299          15               333
8      8     329848.369   365.3       175.634             299          15               333
------ ----- ------------ ----------- ------------------- ------------ ---------------- -----------
spread                                7.946 (0.84 cycle)  0            0                1
====== ===== ============ =========== =================== ============ ================ ===========

At +100 ppm, core period 9.411 ns, eight resets within 30293 core cycles, 31136 to the first output after the last: pass.

====== ===== ============ =========== =================== ============ ================ ===========
reset  frame release (ns) after reset pin to release (ns) valid cycles then core cycles core cycles
====== ===== ============ =========== =================== ============ ================ ===========
start  0     2130.194     -           172.600             299          15               333
1      1     43086.866    320.3       173.368             299          15               333
2      2     84043.538    404.2       174.136             299          15               333
3      3     125000.210   511.3       174.903             299          15               333
4      4     165956.882   478.3       175.671             299          15               333
5      5     206913.554   533.4       176.438             299          15               332
6      6     247870.226   340.2       177.206             299          15               332
7      7     288826.898   261.2       177.974             299          15               332
8      8     329783.570   471.4       178.741             299          15               332
------ ----- ------------ ----------- ------------------- ------------ ---------------- -----------
spread                                6.141 (0.65 cycle)  0            0                1
====== ===== ============ =========== =================== ============ ================ ===========

Result: pass.
