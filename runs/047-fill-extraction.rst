Where the fill lives: what the extractions read
===============================================

Before the fill stage was written we checked which extraction reads fill, and where. The routed
DEF of ``hcm_eco`` (release 1.4) was copied twice with 753 rectangles beside and under the long
Metal5 run of ``net4404`` (x 1,200 to 1,957 um at y 535.5 um): 2 by 2 um squares on Metal5 every 3
um, 0.6 um above and below the wire, and 1.5 by 2 um squares on Metal4 under it. One copy holds
them in a DEF FILLS section, the other as VSS special wiring (the fill tied to ground). Each DEF
was extracted with the kit's rules (``IHP_rcx_patterns.rules``), once by OpenROAD with the script
that sign-off runs (``read_def``, ``extract_parasitics``, ``write_spef``) and once by the router.

=====================  ==========================  ==========================
Copy                   OpenROAD (sign-off's)       Router
=====================  ==========================  ==========================
No fill                0.0911 pF                   0.0925 pF
FILLS section          0.0911 pF, SPEF identical   0.0986 pF (+6.6%)
VSS wiring             0.1014 pF (+11.3%)          0.1151 pF (+24.4%)
=====================  ==========================  ==========================

Sign-off's extraction leaves the DEF's FILLS out, byte for byte. It reads supply wiring as
grounded metal. The router reads FILLS as floating metal, which adds about a quarter of what the
same shapes tied to ground add. Neither reads the GDS, so fill drawn into the GDS alone would be
seen by no extraction. The router refused the VSS copy until told to keep faults, since some of
the squares touched other nets, and OpenROAD extracted it without a word.

From this the metal fill goes into the database's FILLS section as well as into the GDS (Activ
has no LEF layer and stays in the GDS alone). Sign-off's routing check then traces it for shorts
and its DRC holds the GDS to it. Since sign-off's timing does not see it, the filled layouts are
extracted by the project, with the router for the floating fill and with both engines for the
grounded fill (specification, section "Timing with fill"). The same copy extracted by
``make fill-timing`` later gave ``net4404`` 0.790 ns of transition with the fill floating, against
0.747 ns without, so this placement of fill is what the fill stage must not do.

The experiment's DEFs and logs were not kept.
