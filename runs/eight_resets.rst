Eight resets
============

This file is generated from the RTL and the final netlist of run layout-82 by this command::

    make check-resets LAYOUT_RUN=layout-82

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

At -100 ppm, core period 9.411 ns, eight resets within 30554 core cycles, 31388 to the first output after the last: pass.

====== ===== ============ =========== =================== ============ ================ ===========
reset  frame release (ns) after reset pin to release (ns) valid cycles then core cycles core cycles
====== ===== ============ =========== =================== ============ ================ ===========
start  0     2144.333     -           177.777             299          15               332
1      1     43101.005    561.4       170.352             299          15               333
2      2     84067.088    472.3       172.339             299          15               333
3      3     125033.171   282.1       174.326             299          15               333
4      4     165999.254   575.2       176.312             299          15               332
5      5     206955.926   456.3       168.888             299          15               333
6      6     247922.009   313.2       170.874             299          15               333
7      7     288888.092   371.4       172.861             299          15               333
8      8     329854.175   485.2       174.848             299          15               333
------ ----- ------------ ----------- ------------------- ------------ ---------------- -----------
spread                                8.889 (0.94 cycle)  0            0                1
====== ===== ============ =========== =================== ============ ================ ===========

At +100 ppm, core period 9.411 ns, eight resets within 30521 core cycles, 31238 to the first output after the last: pass.

====== ===== ============ =========== =================== ============ ================ ===========
reset  frame release (ns) after reset pin to release (ns) valid cycles then core cycles core cycles
====== ===== ============ =========== =================== ============ ================ ===========
start  0     2127.497     -           170.531             299          15               333
1      1     43084.169    413.1       171.298             299          15               333
2      2     84040.841    459.4       172.066             299          15               333
3      3     124997.513   527.4       172.833             299          15               333
4      4     165954.185   289.4       173.601             299          15               333
5      5     206910.857   252.4       174.369             299          15               333
6      6     247867.529   312.3       175.136             299          15               333
7      7     288824.201   440.4       175.904             299          15               332
8      8     329780.873   332.1       176.671             299          15               332
------ ----- ------------ ----------- ------------------- ------------ ---------------- -----------
spread                                6.140 (0.65 cycle)  0            0                1
====== ===== ============ =========== =================== ============ ================ ===========

Final netlist (build/nadir_demod/final/final.v)
-----------------------------------------------

At -100 ppm, core period 9.411 ns, eight resets within 30554 core cycles, 31388 to the first output after the last: pass.

====== ===== ============ =========== =================== ============ ================ ===========
reset  frame release (ns) after reset pin to release (ns) valid cycles then core cycles core cycles
====== ===== ============ =========== =================== ============ ================ ===========
start  0     2144.333     -           177.777             299          15               332
1      1     43101.005    561.4       170.352             299          15               333
2      2     84067.088    472.3       172.339             299          15               333
3      3     125033.171   282.1       174.326             299          15               333
4      4     165999.254   575.2       176.312             299          15               333
5      5     206965.337   457.3       178.299             299          15               332
6      6     247922.009   313.2       170.874             299          15               333
7      7     288888.092   371.4       172.861             299          15               333
8      8     329854.175   485.2       174.848             299          15               333
------ ----- ------------ ----------- ------------------- ------------ ---------------- -----------
spread                                7.947 (0.84 cycle)  0            0                1
====== ===== ============ =========== =================== ============ ================ ===========

At +100 ppm, core period 9.411 ns, eight resets within 30521 core cycles, 31238 to the first output after the last: pass.

====== ===== ============ =========== =================== ============ ================ ===========
reset  frame release (ns) after reset pin to release (ns) valid cycles then core cycles core cycles
====== ===== ============ =========== =================== ============ ================ ===========
start  0     2127.497     -           170.531             299          15               333
1      1     43084.169    413.1       171.298             299          15               333
2      2     84040.841    459.4       172.066             299          15               333
3      3     124997.513   527.4       172.833             299          15               333
4      4     165954.185   289.4       173.601             299          15               333
5      5     206910.857   252.4       174.369             299          15               333
6      6     247867.529   312.3       175.136             299          15               333
7      7     288824.201   440.4       175.904             299          15               333
8      8     329780.873   332.1       176.671             299          15               332
------ ----- ------------ ----------- ------------------- ------------ ---------------- -----------
spread                                6.140 (0.65 cycle)  0            0                1
====== ===== ============ =========== =================== ============ ================ ===========

Result: pass.
