Pictures of the layouts, reduced by ImageMagick (make images) from the flow's PNG files, of build R1 (commit 6a11e02, release 1.2; runs/closure.rst, round R). The bank's layout is the same as in build P11.
