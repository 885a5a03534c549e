Withdrawn shape check
=====================

The memory list names the five shapes that the design uses and nothing else. The build stops when
``rtl``, ``tb``, ``constraints``, ``flow``, ``tools`` or ``signoff``, or the synthesized netlist, still
names the withdrawn 256x256 shape.

The check was run on a scratch copy of the repository, first as it stood and then with one planted
reference: the 256x128 wrapper was edited to instantiate the withdrawn macro. A second copy had the same
reference planted in a copy of the synthesized netlist, and a third run named a folder that does not
exist.

.. code-block:: text

   $ make -f flow/flow.mk withdrawn                       # copy as it stood
   tclsh flow/memories.tcl check rtl tb constraints flow tools signoff
   (exit 0)

   $ make -f flow/flow.mk withdrawn                       # wrapper edited
   rtl/pwe_sram_256x128.sv:10:  fakeram7_256x256 u_macro (
   memories: the withdrawn macro shape is still referenced
   make: *** [flow/flow.mk:52: withdrawn] Error 1

   $ tclsh flow/memories.tcl check net.v                  # netlist edited
   102541:  fakeram7_256x256 \u_encap.g_template[2].u_sram.u_macro  (
   memories: the withdrawn macro shape is still referenced
   (exit 1)

   $ tclsh flow/memories.tcl check missing_dir
   memories: missing_dir is missing, so it cannot be checked
   (exit 1)

============================  ======
input                         result
============================  ======
repository as it stood        pass
wrapper with the 256x256      fail
netlist with the 256x256      fail
missing folder                fail
============================  ======

The check greps text, so it also stops on a comment that names the shape in those folders. The
documents, which give the reason for the rebanking, are not searched.
