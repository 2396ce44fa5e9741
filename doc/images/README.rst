Layout pictures, made by ``make images`` from the pictures of the layout
flow (``build/layout/LEVEL/3_place.png`` after placement and
``build/layout/LEVEL/final.png`` after routing and fill).
