# Closure stage of release 1.1

`closure.tcl` is the closure ECO that release 1.1 ran on the routed top
(run record "Closure ECO on the routed top"). The flow at the head no
longer needs it: the diode margin rule now runs in the route, ECO and mend
stages, and the mend stage judges hold on extracted wires. It is kept here
as it was, outside the build and CI.

It runs at commit 8871091, where it is `flow/closure.tcl` and the top's
`make handoff-top` runs it as the stage between mend and final. It uses the
procedures of that commit's `flow/open.tcl` and does not run at the head.
