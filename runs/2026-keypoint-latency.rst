Keypoint latency
================

The targets table showed the keypoint latency as met, at 15 cycles against
20, by counting only records that find no record waiting. The latency table
had no step for a record formed while another record is being sent. Such a
record is stored and leaves through the list's head register after that
record's last transfer, up to 3 cycles after it is formed instead of 1, so the
worst case with none waiting is 17. Records that wait behind others also miss
the 20 cycles, which no design can avoid, because three-beat records leave one
every 3 cycles while keypoints two columns apart are formed one every 2. The
specification, review finding R3, the targets table and the sign-off command's
pending list now state the latency as it is, and the interface gives the port
timing checked below. No RTL, bench or flow changed.

The figures come from stepping B's source copy, with the project's testbench run
on scratch 64 x 16 cases put in place of ``workload``. Every pixel is 80
except the given columns of row 8, which are 200, ``THRESHOLD`` is 20 and
``HARRIS_K`` 10, and both ``tvalid`` and ``tready`` are held high. From the
repository root::

    eco/apply.sh /tmp/bsrc
    (cd /tmp/bsrc && python3 - 12 14 16 <<'EOF'
    import sys
    sys.path.insert(0, "tests/cases")
    from generate import canvas, frame, write_case
    image = canvas(64, 16, 80)
    for x in sys.argv[1:]:
        image[8][int(x)] = 200
    write_case("workload", [frame(image)])
    EOF
    )
    printf '%s\n' 'module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);' \
      '  reg open;' '  always @(CLK or ENA or SE) if (!CLK) open = ENA | SE;' \
      '  assign GCLK = CLK & open;' 'endmodule' > /tmp/icg.v
    verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module vfe_tb \
      --Mdir /tmp/vfe_tb checks/sram_models.v /tmp/icg.v $(python3 -c "import json; \
      d = json.load(open('/tmp/bsrc/design.json')); print(' '.join(d['files'] + d['bench']['files']))")
    /tmp/vfe_tb/Vvfe_tb +test=workload +period_ns=0.909

The bench reads the case when it runs, so another case needs only the Python
step again, with its columns in place of ``12 14 16``. A scratch driver, not
kept, ran the same cases and a 2,048 x 16 frame on the RTL of both steppings
and printed each record's latency and the ``LIST_LEVEL`` at the cycle in which
it was formed. Both steppings gave the same figures.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - case (columns of row 8)
     - documents before
     - measured
   * - 12, 14, 16
     - at most 15 with none waiting
     - 11, 14, 17, each record finding none waiting. The record of 16 is formed
       in the cycle of the first beat of the record of 14
   * - 13, 16
     - at most 15 with none waiting
     - 12, 16. The record of 16 is formed in the cycle of the last transfer of
       the record of 13
   * - 10, 12, ..., 56
     - bound read as met
     - 9, 12, 15, 18, 13, 16, 19, 22, ... 35, 38. 15 of the 24 records exceed
       20, and the record of 56 found 7 waiting
   * - 10, 12, ..., 2040 in a 2,048 x 16 frame
     - bound read as met
     - 933 records kept, 83 dropped (``DROPPED_COUNT``), largest latency 782
       with 255 waiting

The bench printed ``keypoint_queued_latency_cycles`` 17, 16 and 38 for the
three 64 x 16 cases, and ``BENCH PASS``. Its ``keypoint_latency_cycles`` counts
records ahead at the transfer of the beat that completes the window, not when
the record is formed, so it reads 11, 12 and 9 here and still 15 on the
workload. Every latency above is at most 17 plus 3 for each record waiting when
it was formed, and the 2,048-pixel row reaches that sum. The 2,048-pixel case
does not run on the bench, which expects every record of a case with ``tready``
held high.

The same driver confirmed the port timing that the interface now gives. A
reply was valid 2 cycles after its command transfer, and ``cmd_ready`` rose in
the cycle after the reply was taken. ``FRAME_COUNT`` and ``KEYPOINT_COUNT``
counted at the edge after the one that accepted the ``tuser`` beat or passed
the record on. ``ROW_LENGTH`` was set at the end of T+2 for a wrong ``tlast``,
and ``FRAME`` at the end of T+1 for an early ``tuser`` beat and at the end of
T+2 for a beat after the last row. A reset sampled at the transfer of beat 0,
with ``tready`` high, let beat 1 through in cycle 0 and cut the record, so the
sink saw a packet of 5 beats when the next record followed. The 500 ps bound of
``rst_n`` was read from both mode constraints.

Not checked by simulation: the ``DROPPED_COUNT`` edge and the ``ABORT``
timing, which were read from the RTL only, the cut after beat 0 alone (a
packet of 4 beats), every case under back-pressure, and stepping C, whose RTL
is B's while its own patch is empty.
