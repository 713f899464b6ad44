Global route probe of the placed design
=======================================

Before any clock tree existed, the placed database of the landing check at
commit e8d788b (``3_5_place_dp.odb``) was routed globally in a scratch
OpenROAD session, to see whether the dense engine region would route. The
settings were those that the tree and routing stages are planned to use:
signals and clocks on Metal2 to Metal5, layer adjustments of 0.65 on Metal2,
0.5 on Metal3 and 0.15 on Metal4 and Metal5, four threads.

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          254066        103578           40.77%             0 /  0 /  0
    Metal3          441639        173550           39.30%             0 /  0 /  0
    Metal4          627647         95988           15.29%             0 /  0 /  0
    Metal5          733327         91284           12.45%             0 /  0 /  0
    Total          2056679        464400           22.58%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 4298796 um
    [INFO GRT-0303] Global routing runtime = 00:02:19

There was no overflow on any layer, with Metal2 and Metal3 at about 40% and
the upper layers lightly used. The clock trees, hold buffers and antenna
diodes will add to this, but the floorplan leaves room for them. The probe is
not a stage of the flow: no clock tree had been built, so its wirelength and
congestion are only a first look.
