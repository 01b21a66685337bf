First sign-off of the top
=========================

The top was judged whole for the first time on top-final-2: the top's own tree, routing
and hold ECO stages of this session, on the routed views of lane-final and coarse-final
(the partitions as they were before the port hold change). The run read those views
and GDS from a copy of the build, through a run-time copy of ``signoff/kalausi_rhc.toml``
that differs only in its paths. The verdict is SIGNOFF FAIL, with 18 checks passed:
bench, coverage, mutants, gatesim, equivalence, RTL, power, routing, placement, macros,
corners, clocks, constraints, SDC and size among them.

What failed, by class:

=====================  ============================================================  ==========================
check                  figure                                                        next step
=====================  ============================================================  ==========================
slack                  hold in shift mode -24.9 ps (SS), -15.9 ps (FF) at            the shift-mode hold pass of
                       ``reg_addr[7]`` to ``u_reg_port.cross_addr[7]``; setup +31.0   the top's ECO stage
                       ps, func hold met
ir                     VSS 2.40% (at most 2%), 16.8 mV at ``u_phy``                   trace the mesh at the PHY
lvs                    11 shorts between neighbouring partition port nets and one    confirm the cause, then
                       to VSS                                                        obstruct the partitions'
                                                                                     edge band
drc                    185 markers of M4, M5 and M6 spacing and bends, in four       trace with the LVS shorts
                       places
electrical             76 pins over the 320 ps slew limit at SS, worst 420.6 ps      repair at the top's global
                                                                                     route
parasitics             the PHY's eight serial nets have none (ports on the PHY's     route a wire or list the
                       pins)                                                         nets
exceptions             the ``pll_lock`` bound matches no path                        give ``pll_lock`` an arc in
                                                                                     the PHY views
structure              four scan lock-up latches were not listed                     listed in the configuration
crossings              the lanes' tied ``gray_addr`` bits read as asynchronous       listed as static
levels                 the partitions' GDS had no run of their own in that form      rebuild on the present
                                                                                     partitions
=====================  ============================================================  ==========================

The PHY supply-pin IR of 2.40% is the figure that the requirement limits to 2%, so it
also stands under its own key. The top's IR run loaded the partitions with the power of
their own sign-off runs, which is signoff's default for a hardened block.

Not run in this session: the top rebuilt on lane-final-3 or later and coarse-final-3,
and a second sign-off of the top. ``make phy-supply-ir`` reads this run's IR output.
