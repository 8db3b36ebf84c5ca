Mirabilite real-time simulator: specification
=============================================

The image runs a shifted-frequency network model of up to 120 single-phase
nodes (126 with a thirteenth lane) and 24 machines on an LFE5U-85F (grade 7,
CABGA554). Every 25 us step the lanes multiply the injection vector by the
pre-inverted nodal matrix of the present breaker state, the machine engines
update machines and network elements from the new node voltages, and the I/O
stages exchange waveforms with the analog cards. Matrices for every breaker
state sit in SDRAM and are copied into the lanes' standby bank one state ahead.

The chapters below are the reference for the RTL, the bit-exact model and the
testbenches. Register maps and packet formats seen from outside the device are
collected in the interface description.

.. toctree::
   :maxdepth: 1

   spec/formats
   spec/solver
   spec/engine_isa
   spec/engine
   spec/network_models
   spec/case_image
   spec/model
   spec/sdram
   spec/links
   spec/analog_io
   spec/host_link
   spec/clocks
   spec/pins
   spec/floorplan
   spec/protocols
   spec/testbench
