.. ============================================================================
.. host_tool.rst : user guide of the rpchost lab tool
.. ============================================================================

=========================
Host Tool User Guide
=========================

1. Design
=========

``rpchost`` operates the switch from a lab PC through the USB FIFO bridge. It
speaks the host protocol of the specification (section 16), knows every
register by name, and brings the switch up, sets workers, weights, quotas and
the threshold, reads counters, reads and writes table entries, and takes and
decodes trace captures. The same commands run against the board and against
the top-level testbench, which serves the bridge as a socket.

The tool is a Python 3.11 package in ``sw/rpchost`` built in the layers given
in the following table. Its rules (reply checks, resynchronization, bring-up
and readout steps, file formats and exit codes) are given in the
specification, section 21, and this guide does not repeat them in full.

=================== ================================================================================
layer               function
=================== ================================================================================
transport           byte stream with read time-outs, to the bridge (pyftdi) or to the testbench socket
protocol            one command at a time, 8-bit sequence numbers, reply checks, status errors,
                    resynchronization by a link drop and a SCRATCH probe
register map        710 registers with address, mode, reset value and fields, generated from the RTL
commands            identify, registers, counters, workers, quotas, table, trace capture, resets, bring-up
trace decoder       one text line per 64-bit trace record
=================== ================================================================================

2. Installation
===============

The tool needs Python 3.11 and nothing else against the simulation. It is
run from the checkout with ``sw`` on the module path:

.. code-block:: sh

   export PYTHONPATH=$PWD/sw
   python3 -m rpchost --help

The board transport also needs the Python package pyftdi (``pip install
pyftdi``) and read and write access to the bridge's USB device, which on Linux
is given by a udev rule for the bridge's vendor and product identifiers. Only
the board transport imports pyftdi, so a missing package shows only when
``--board`` is used, as the error ``TransportError: the board transport needs
the Python package pyftdi``.

The register map ``sw/rpchost/registers.py`` is generated and must not be
edited. After a change of a register in the RTL it is regenerated and
checked against the register tables:

.. code-block:: sh

   python3 sw/gen_registers.py
   make host-tool-regmap-check

3. Connection
=============

3.1 Board
---------

The bridge must be set to synchronous 245 FIFO mode in its EEPROM, which the
tool does not write. The tool opens it at ``ftdi://ftdi:232h/1`` unless
another pyftdi URL is given:

.. code-block:: sh

   python3 -m rpchost --board identify
   python3 -m rpchost --board ftdi://ftdi:232h:FT1234/1 identify

A link drop on the board is made by putting the bridge in reset mode for
10 ms, which stops its 60 MHz clock, so the switch's clock monitor resets the
USB port of the switch. The board transport has not been run, because no
bridge is fitted to the machines that run the project's checks.

3.2 Simulation
--------------

The top-level testbench serves the bridge as two Unix-domain sockets when it
is started with ``+usb_socket=PATH`` and ``+usb_control=PATH``, and runs the
traffic of ``+scenario=NAME`` meanwhile with its model checks on. The tool is
pointed at both sockets by options or by the environment:

.. code-block:: sh

   build/top_tb/obj/Vtop_tb +scenario=line_rate_64 +seed=1 \
       +usb_socket=/tmp/rpc/usb.sock +usb_control=/tmp/rpc/control.sock &
   python3 -m rpchost --sim /tmp/rpc/usb.sock --control /tmp/rpc/control.sock identify

   export RPCHOST_SOCKET=/tmp/rpc/usb.sock RPCHOST_CONTROL=/tmp/rpc/control.sock
   python3 -m rpchost counters --engine

The testbench makes its socket files only after its own reset and
initialization, about 50 s of wall time after it starts, so the tool must be
started once both files exist. In socket mode the testbench takes the
scenarios given in the following table, at ``+socket_rate=N`` percent of
line rate (100 by default), and makes no host accesses of its own.

========================================================= =========================================
scenario                                                  traffic
========================================================= =========================================
``line_rate_64``, ``trace_rate_64``, ``trace_readout``    64-byte frames with session churn
``line_rate_1518``                                        1,518-byte frames
``mixed_sizes``                                           mixed sizes with other frames
``errored``                                               mixed sizes with errored and other frames
``idle``                                                  no traffic
========================================================= =========================================

The simulated switch runs far slower than real time, so the simulation
transport allows 120 s for a reply and 1,800 s for a state, against 1 s and
2 s on the board. ``--timeout`` overrides the reply time-out of either.

4. Operation
============

4.1 Commands
------------

Every command opens the link, proves it with a SCRATCH probe, runs, and
closes the link, so SCRATCH never keeps a value between two commands. A
register is named by its name, which is matched without regard to case, or
by its address. A register that repeats per port or worker carries its
index, as in ``WORKER_CFG[12]`` or ``RX_FRAMES[3]``. The commands are given
with an example each in the following table.

=================================== ====================================================================
command                             example
=================================== ====================================================================
identify the switch                 ``rpchost identify``
read registers                      ``rpchost reg read STATUS ENGINE_STATUS 0x0402``
write a register                    ``rpchost reg write RPC_UDP_PORT 7001``
change fields of a register         ``rpchost reg write PORT_CONFIG[2] forward_other=1 default_port=5``
list the register map               ``rpchost reg list TRACE_``
read counters                       ``rpchost counters --port 0 --port 1 --engine --host``
sample counters                     ``rpchost counters --engine --repeat 10 --interval 0.5``
show workers                        ``rpchost worker show 0-7``
set up workers                      ``rpchost worker set 8-15 --enable --port 1 --weight 4``
set worker addresses                ``rpchost worker address 9 --mac 02:00:00:00:01:09 --ipv4 10.0.1.9 --udp-port 7000``
show quotas and session counts      ``rpchost quota show``
set a quota                         ``rpchost quota set 3 1000``, ``rpchost quota set all 32767``
show or set the threshold           ``rpchost threshold set 48``
read table entries                  ``rpchost table read way0:0x0123 way1:17 stash:2``
dump a range of the table           ``rpchost table dump --target way1 --first 0 --count 256 --valid``
write a table entry                 ``rpchost table write way0:0x0123 key=0x0011223344556677 worker=9 client=1 pin_epoch=1``
clear a table entry                 ``rpchost table write stash:2 --invalid``
arm a trace capture                 ``rpchost trace arm --ring-log2 12 --pre 1024 --post 1024``
trigger, stop, status               ``rpchost trace trigger``, ``rpchost trace stop``, ``rpchost trace status``
read out and decode a capture       ``rpchost trace read capture.bin``
decode a raw file again             ``rpchost trace decode capture.bin --output capture.txt``
reset one domain                    ``rpchost reset engine``, ``rpchost reset trace``, ``rpchost reset rx 5``
bring the switch up                 ``rpchost bringup --hash-seed0 0x12345678 --engine-reset``
=================================== ====================================================================

A register line gives the name, the address, the value and each field:

.. code-block:: text

   $ rpchost reg read WORKER_CFG[9]
   WORKER_CFG[9] 0x0509 0x00000111 enabled=1 port=1 weight=1

The tool refuses a write by name to a read-only register and a field value
that does not fit, with exit code 2. A write by address is sent as given,
which can reach a register that the map does not hold.

A worker set-up reads WORKER_CFG, changes the fields given and writes it
back, so the others keep their values. A weight is 1 to 15. Every set-up
command reads the register back and fails with ``CheckFailed`` when it
differs. A configuration write takes effect in the engine's decision cycle,
and packet operations from the fourth frame after it see it (specification,
section 12).

4.2 Counters
------------

The counters are read in three groups, which are given in the following
table. Without a group option every group is read.

============== =========================================================================================
option         counters
============== =========================================================================================
``--port P``   the sixteen counters of port P, RX_FRAMES to PAUSE_RECEIVED
``--engine``   REQUESTS to SWEEP_PASSES, QUOTA_REFUSED of every port, SESSIONS of every port
``--host``     TRACE_LOST, TRACE_GAPS, HOST_ERRORS, HOST_TIMEOUTS
============== =========================================================================================

The counters are 32 bits and wrap. With ``--repeat`` each line also gives the
advance since the last sample, taken modulo 2\ :sup:`32`, and the running
total since the first sample, so a counter that wraps between samples keeps
a true total as long as it advances by less than 2\ :sup:`32` between two of
them. At line rate RX_BYTES of one port wraps in 34 s, so samples of the byte
counters must be closer than that. SESSIONS is a count of entries and is
shown with its signed change. A port counter read may include events up to
about 1 µs after it was sent (interface specification, section 3.2).

4.3 Table Entries
-----------------

A table location is ``way0:ROW``, ``way1:ROW`` (row 0 to 8,191) or
``stash:SLOT`` (slot 0 to 7). An entry line gives the SECDED status of the
read as ``check=ok``, ``check=corrected`` or ``check=uncorrectable``, and the
fields of section 5.1 of the specification. The fields of an uncorrectable
entry are the raw data bits and cannot be trusted. A stash entry also gives
its busy mark, next way and kick count:

.. code-block:: text

   $ rpchost table read stash:2
   stash:2 check=ok valid=0 key=0x0000000000000000 worker=0 generation=0 client=0 pin_epoch=0 current=0 older=0 age=0 state=empty busy=0 next_way=0 kick=0

The session's in-flight count is shown as its two labelled counts. The
fields and the derived state are given in the following table.

============ ========= ====================================================================
field        bits      shown
============ ========= ====================================================================
pin_epoch    22:21     label of the current count, 1 to 3, or 0 for a held entry
current      20:14     requests counted under the pin epoch, 0 to 126
older        13:7      requests counted under the previous label, 0 to 126, or ``unknown`` (127)
state        derived   ``empty`` (not valid), ``held`` (pin epoch 0), ``idle`` (both counts 0)
                       or ``busy``
============ ========= ====================================================================

A table write stores the fields given, with ``valid=1`` unless given
otherwise, and every other field 0, and reads the entry back. The older
count is written as a number or as ``older=unknown``. A current count of 127
is refused, because the next request of the session would take it to 0
(specification, section 12). Note that a
table write changes SESSIONS and the occupancy as a decision does, and
produces a trace record. A dump of the whole table takes 16,392 reads, which
is minutes on the board and impractical in simulation, so a range is given
there.

5. Bring-Up
===========

``rpchost bringup`` follows the reset and initialization rules of the
specification (section 14) in the steps given in the following table. Each
step prints one line, and a step that does not complete within the wait limit
fails with ``WaitTimeout``.

==== ==========================================================================================
step action
==== ==========================================================================================
1    link drop and SCRATCH probe
2    ID must read 0x52505357 and VERSION release 2
3    wait for PLL lock, STATUS bit 8
4    RPC_UDP_PORT and the switch MAC address, when given, written and read back
5    HASH_SEED0, HASH_SEED1 and DRAW_SEED, when given, written to their shadows
6    engine soft reset, when asked for or when a seed was written, and a wait for the engine
     to run again with every generation advanced by one
7    wait for STATUS bit 9, ENGINE_ID and ENGINE_STATUS checked, seeds read back
8    wait for the PHY set-up pass to end, PHYs set up and failed and ports up reported
==== ==========================================================================================

A seed takes effect only at the next initialization pass, so the tool resets
the engine after writing one. During the initialization pass (8,192
``clk_engine`` cycles, 164 µs) the engine answers every access with status 3,
which the bring-up takes as a wait. The engine's reset clears the table, the
loads and the session counts, and drops the frames it had not decided, so a
bring-up with a reset is done before traffic or in a quiet period:

.. code-block:: text

   $ rpchost bringup --hash-seed0 0x12345678
   identity ID 0x52505357 VERSION 0x00020000
   pll locked
   HASH_SEED0 0x12345678 written to its shadow
   engine reset
   engine running, ENGINE_ID 0x454E4731, generation 1
   phy set up 0xFF failed 0x00 link 0xFF
   bringup done, ports up 0xFF

The other resets are made by ``rpchost reset``, as given in the following
table.

============== ================ ==========================================================================
reset          SOFT_RESET bit   the tool then
============== ================ ==========================================================================
``engine``     0                waits for the engine to run again, as in bring-up step 6
``trace``      1                waits for TRACE_STATUS bit 6, SDRAM ready (about 100 µs)
``usb``        2                expects no reply and proves the link again with a link drop and a probe
``shell``      16               returns; the port counters and port registers are cleared
``rx P``       8 + P            returns
============== ================ ==========================================================================

6. Trace Capture
================

6.1 Capture
-----------

A capture keeps the trace records around a trigger in a ring in the SDRAM
(specification, section 18). The settings are latched at arming, so they are
given with ``trace arm``:

.. code-block:: sh

   rpchost trace arm --ring-log2 16 --pre 4096 --post 4096 --trigger-enable insert-fail
   rpchost trace trigger
   rpchost trace status

``trace status`` prints the state (idle, armed, triggered or stopped), the
status fields and the trace registers. A capture ends when its post-trigger
count is reached, by ``trace stop``, or by a new arm, and it can be read out
once the state is stopped.

6.2 Readout
-----------

``rpchost trace read RAW`` reads the kept records in chunks of 256 (``--chunk``
1 to 65,536). It refuses to start while a capture is running, unless
``--wait`` is given, in which case it waits for the capture to end. The raw
records are written to ``RAW.partial`` as they arrive, and after the last
chunk the tool checks that the capture is still stopped with the same kept
records and write count. Only then is the file renamed to RAW and decoded to
``RAW.txt`` (or ``--decoded``). The command prints the capture's kept
records *K*, write count *W*, trigger position *P*, lost records *L* and gap
records *G*, and then what it wrote:

.. code-block:: text

   capture kept K write count W trigger P lost L gaps G
   records K raw capture.bin decoded capture.bin.txt

A ``clk_sdram`` reset or a lost SDRAM clock during a readout loses the
capture. The switch completes the reply with fill records and answers later
chunks with status 5 or 2. The tool then stops with ``CaptureLost`` and exit
code 5, leaves ``RAW.partial`` for inspection and writes no RAW file. Any
other failure, such as a time-out, leaves the records in the SDRAM, and the
readout can be repeated until the next arming.

6.3 Files
---------

The raw file holds the records as the switch sends them, eight bytes each,
least significant byte first, oldest first, with no header. The decoded file
holds two comment lines and then one line per record, with the fields and
the kind and outcome names of the trace record format:

.. code-block:: text

   # trace records decoded from capture.bin
   # records 4096
   0 raw=0012340148841000 timestamp=4660 kind=REQUEST outcome=NEW port=2 worker=17 generation=0 pin_epoch=1 corrected=0 uncorrectable=0 digest=0x1000

A GAP record's digest is the number of records lost before it, up to 65,535.
``rpchost trace decode --hex FILE`` decodes a text file of one hexadecimal
record per line, as the testbench writes the model's trace stream, so the two
can be compared line by line.

7. Errors
=========

Every error is printed on standard error as ``rpchost: NAME: text``, and the
exit code tells its class. The errors, their meaning and the usual action are
given in the following table.

=================== ==== ============================================================= =====================================================
error               exit meaning                                                       action
=================== ==== ============================================================= =====================================================
UnknownOpcode       1    status 1, the switch does not know the command                 check that the switch runs release 2
BadLength           1    status 2, bad length or location, or a readout past the kept   check the location or the readout span
                         records
EngineNotRunning    1    status 3, the engine is not running or did not answer in       the message says which, from STATUS bit 9. Wait
                         100 µs                                                         for the initialization pass or run a bring-up
NotBuilt            1    status 4, the image has no trace unit                          use an image with trace capture
TraceBusy           1    status 5, a capture is running or ending, an arm waits, or     wait for the stopped state or the SDRAM
                         the SDRAM is not ready
CaptureNotEnded     1    a readout was asked for outside the stopped state              stop the capture or use ``--wait``
ReplyTimeout        3    no reply, or a reply cut, within the time-out. The link was    read back what the command wrote, then repeat
                         dropped and proven again
MalformedReply      3    a reply header that does not fit its command. The link was     repeat, and report it if it recurs
                         dropped and proven again
LinkError           4    the link could not be proven in three attempts                 check the cable, the bridge mode and the image
TransportError      4    the bridge or socket cannot be opened, or pyftdi is missing    install pyftdi, check the URL or socket paths
TransportClosed     4    the bridge or the testbench closed the connection              the simulation ended or the bridge was unplugged
CaptureLost         5    the capture was lost during its readout                        take a new capture
WaitTimeout         6    a state did not come within the wait limit                     check the clocks, PLL lock and resets
CheckFailed         6    an identity or a read-back did not match                       check the image and the register written
UsageError          2    a bad argument, register, field or value                       see ``--help`` and ``reg list``
=================== ==== ============================================================= =====================================================

A time-out does not say whether a write was executed, because the reply is
the only acknowledgement. The tool never repeats a write by itself, because
writes to TRACE_CONTROL and SOFT_RESET are not idempotent. A register is read
back instead.

8. Limits
=========

The limits of the tool that a user can meet are given in the following
table.

============================================= ===============================================================
limit                                         reason
============================================= ===============================================================
board transport not run                       no bridge is fitted to the machines that run the checks
a command cut by a lost byte can be executed  commands carry no check code, and the USB link's CRC is the only
merged with the next one                      guard. A link drop resets a partly received command
status 3 cannot tell a stopped engine from    the tool reads STATUS bit 9 to tell them apart, which an engine
an engine access timed out                    reset between the two reads can mislead
SCRATCH is overwritten by every command       the link is proven with a fresh SCRATCH value at every open
============================================= ===============================================================
