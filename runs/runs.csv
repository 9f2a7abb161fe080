run,level,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
te-01,tree_engine,uncommitted,floorplan,,,,,,7038,scan swap refused by OpenDB (ODB-0045)
te-02,tree_engine,uncommitted,floorplan,,,,,,7259,recreated flops left empty SDC exceptions (STA-0562)
te-03,tree_engine,uncommitted,place,0.000,0.000,-0.010,,,7364,setup slack +0.004 ns; VSS rail stubs in the pin channels (PSM-0069)
te-04,tree_engine,uncommitted,place,0.000,0.000,-0.008,,,7365,stage path +0.056 ns; hold before the tree; supply and constraint checks pass
fc-01,flow_classifier,uncommitted,synth,,,,,,,front end could not elaborate the blackboxed partition without the 256x34 view
fc-02,flow_classifier,uncommitted,synth,,,,,,,parameter on the blackboxed partition rejected by OpenSTA (STA-0171)
fc-03,flow_classifier,uncommitted,floorplan,,,,,,,top M6 straps split by the partitions (PDN-0179)
fc-04,flow_classifier,uncommitted,place,-1.103,-516.7,-0.930,,,70736,partition abstract from the placed database carries ~1 ns of unbuffered clock; ports meet; 2 unconstrained reset synchronizer inputs
te-05,tree_engine,uncommitted,place,0.000,0.000,-0.008,,,7365,make ci-flow on 6 threads from the final scripts; same figures and picture as te-04; all checks pass
