Wire parasitics: flow estimate against sign-off extraction
==========================================================

The routed database of the v3 flow (``build/flow-base``, the RTL and flow of
commit 4710bb8, rebuilt in this round and identical to the v3 record's
figures) read setup -0.948 ns at sign-off but -0.14 ns at global route. The
flow estimated its wires with the platform's layer values for every corner,
while sign-off extracts with the kit's rules and scales the capacitance by
1.12 at slow and 0.88 at fast.

``make rc-compare`` runs ``flow/rc_compare.tcl``, which reads the global route stage's database with its
routes and the flow's layer values, and the final database with sign-off's
extraction (``flow/extract.tcl``), and writes each signal net's wire
capacitance at both corners and the slack of the 160 worst setup endpoints
(40 per path group). ``flow/rc_layers.py`` reads each net's routed length per layer from the final
database, and ``scripts/rc_fit.py`` fits each net's extracted wire
capacitance on those lengths by least squares (20,060 nets over 20 um,
median error 11%) and prints the comparison below. The fit gives the
capacitance per layer that the extraction sees, and ``flow/layer_rc.tcl``
holds its figures.

.. code-block:: text

   platform values, extracted / estimated wire capacitance (median)
   slow 5-20 fF 0.808   20-50 fF 0.926   50-100 fF 1.157   over 100 fF 1.424
   fast 5-20 fF 0.585   20-50 fF 0.694   50-100 fF 0.918   over 100 fF 1.026
   slow total wire cap extracted 365.72 pF estimated 415.91 pF

   fit, pF/um      Metal2     Metal3     Metal4     Metal5     TopMetal1
   slow            1.525e-04  1.824e-04  1.759e-04  1.883e-04  1.535e-04
   fast            1.070e-04  1.280e-04  1.234e-04  1.321e-04  1.077e-04
   slow / platform 0.90       1.00       1.06       2.20       1.37

The platform's values overestimate short nets and underestimate long ones.
Metal5 reads 2.2 times the platform's value: the long nets run on it over the
SRAMs, between the macro grids' Metal5 straps at 40 um and under the
TopMetal1 straps. The fast corner reads 0.70 of the slow one on every layer,
not 0.88 / 1.12, and the fit takes it as measured. Resistance is left at the
platform's values, since sign-off does not scale it.

With the fitted values in ``flow/layer_rc.tcl`` (the flow's
``LAYER_PARASITICS_FILE``, one set for each corner), the same comparison
reads:

.. code-block:: text

   fitted values, extracted / estimated wire capacitance (median)
   slow 5-20 fF 0.845   20-50 fF 0.915   50-100 fF 0.952   over 100 fF 1.052
   fast 5-20 fF 0.863   20-50 fF 0.931   50-100 fF 0.989   over 100 fF 1.085

   estimated - extracted slack, 160 worst setup endpoints at slow
   platform values  mean +0.239  median -0.008  p90 +0.891  p95 +0.934  max +2.103
   fitted values    mean -0.276  median -0.278  p90 -0.055  p95 +0.153  max +0.730

Long nets now agree within 5 to 9%, and short nets read 8 to 15% high in the
estimate, which errs on the safe side. The remaining optimism is 0.15 ns at
the 95th percentile; the worst outliers are the unbuffered nets with edges
over 1 ns, which the new transition limit in the constraints (0.8 ns on data
nets) no longer allows. The flow therefore repairs setup at the clock tree
and at global route with a margin of 0.15 ns (``SETUP_SLACK_MARGIN``), and
hold with 0.1 ns (``HOLD_SLACK_MARGIN``, up from 0.05 ns, after the v3
database missed hold by 0.157 ns at slow).

Not done: the fit covers capacitance only, on one routed database; resistance
and vias were not fitted, and the hold side of the comparison was not
measured path by path.
