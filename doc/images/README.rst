Pictures of the layouts, reduced by ImageMagick (make images) from the flow's PNG files. The current set comes from the release run of commit ab1ca36 (runs/release.rst).
