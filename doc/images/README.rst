Pictures of the layouts, reduced by ImageMagick (make images) from the flow's PNG files. The partitions' pictures come from the release run of commit ab1ca36 (runs/release.rst); their layouts are unchanged since. The top's come from the layout of commit 0ff8280 (round M2f, runs/closure.rst).
