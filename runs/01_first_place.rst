Run 01: first synthesis and placement at eight banks
====================================================

The first synthesis of the complete RTL, with every unit written, was taken
through the flow to detailed placement at eight banks (20 SRAMs), eight
threads. The RTL was the working tree at commit 3a27a9f, whose bank is that
of commit 17a2b1b. The core side was still the plan's 203.85 um, set
before the synthesis figure existed.

Synthesis
---------

From ``build/huila_sre/reports/synth_summary.txt``::

  Standard cells                    96080
    without buffers, inverters      77444
    flip-flops and latches          16341
    clock gates                       180
    L    Vt                         19441   20.2%
    R    Vt                         61944   64.5%
    SL   Vt                         14695   15.3%
  Macros                               20
  Standard cell area                12173.9 um2
    scan flip-flop growth            1191.3 um2
  Macro area                        10754.3 um2
  Core side at 53%                  213.33 um (fixed in settings: 203.85 um)

The design has nearly twice the 50,000 cells that the plan estimated. By
the netlist's instance names, the eight counter banks hold 11,744 of the
16,341 flip-flops (event queues of four entries per port, and the per-row
pending, held and lane bits). Most combinational cells lost their names in
synthesis, so their split by unit was not measured. At 203.85 um the core ran at about 58%
utilization instead of 53%. Commit bf02748 then fixed the side from this
synthesis at 213.57 um.

Placement
---------

From ``build/huila_sre/reports/place_timing_func.rpt`` (slow corner, scan
flip-flops in, ideal clock, 5% OCV, 35 ps uncertainty)::

  func at the slow corner: worst setup slack -7.3 ps, TNS -7.3 ps
  mbist at the slow corner: worst setup slack -7.3 ps, TNS -7.3 ps

The worst path runs from the descriptor SRAM of lane 2 (read data at
239.8 ps) through four buffers that fan its data out to the rebind adder,
and then through the 64-bit add into the put register. The buffer tree on
the SRAM output costs 415 ps before the first logic gate, so the fix is
placement of the lane logic against its SRAM, not a change of the RTL.

Placement runtime was 26 min 20 s at eight threads. No global route was
run, so there is no overflow figure yet.

.. image:: 01_first_place.png

What was not checked
--------------------

Hold, the shift mode, congestion and routing were not run. The scan
chains were stitched (16 chains) but their balance was not read into this
record.
