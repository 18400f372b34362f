# Written by flow/scripts/partition_feed.py from 6_final.def of the top: the top's
# via6_7 vias onto the partition's M6 straps over u_port_west.

[power]
sources.VDD = [["M6", 1.496, 1.977], ["M6", 1.496, 7.377], ["M6", 1.496, 12.777], ["M6", 1.496, 18.177], ["M6", 1.496, 23.577], ["M6", 1.496, 28.977], ["M6", 1.496, 34.377], ["M6", 1.496, 39.777], ["M6", 1.496, 45.177], ["M6", 1.496, 50.577], ["M6", 1.496, 55.977], ["M6", 4.196, 1.977], ["M6", 4.196, 7.377], ["M6", 4.196, 12.777], ["M6", 4.196, 18.177], ["M6", 4.196, 23.577], ["M6", 4.196, 28.977], ["M6", 4.196, 34.377], ["M6", 4.196, 39.777], ["M6", 4.196, 45.177], ["M6", 4.196, 50.577], ["M6", 4.196, 55.977], ["M6", 6.896, 1.977], ["M6", 6.896, 7.377], ["M6", 6.896, 12.777], ["M6", 6.896, 18.177], ["M6", 6.896, 23.577], ["M6", 6.896, 28.977], ["M6", 6.896, 34.377], ["M6", 6.896, 39.777], ["M6", 6.896, 45.177], ["M6", 6.896, 50.577], ["M6", 6.896, 55.977], ["M6", 9.596, 1.977], ["M6", 9.596, 7.377], ["M6", 9.596, 12.777], ["M6", 9.596, 18.177], ["M6", 9.596, 23.577], ["M6", 9.596, 28.977], ["M6", 9.596, 34.377], ["M6", 9.596, 39.777], ["M6", 9.596, 45.177], ["M6", 9.596, 50.577], ["M6", 9.596, 55.977], ["M6", 12.296, 1.977], ["M6", 12.296, 7.377], ["M6", 12.296, 12.777], ["M6", 12.296, 18.177], ["M6", 12.296, 23.577], ["M6", 12.296, 28.977], ["M6", 12.296, 34.377], ["M6", 12.296, 39.777], ["M6", 12.296, 45.177], ["M6", 12.296, 50.577], ["M6", 12.296, 55.977], ["M6", 14.996, 1.977], ["M6", 14.996, 7.377], ["M6", 14.996, 12.777], ["M6", 14.996, 18.177], ["M6", 14.996, 23.577], ["M6", 14.996, 28.977], ["M6", 14.996, 34.377], ["M6", 14.996, 39.777], ["M6", 14.996, 45.177], ["M6", 14.996, 50.577], ["M6", 14.996, 55.977], ["M6", 17.696, 1.977], ["M6", 17.696, 7.377], ["M6", 17.696, 12.777], ["M6", 17.696, 18.177], ["M6", 17.696, 23.577], ["M6", 17.696, 28.977], ["M6", 17.696, 34.377], ["M6", 17.696, 39.777], ["M6", 17.696, 45.177], ["M6", 17.696, 50.577], ["M6", 17.696, 55.977], ["M6", 20.396, 1.977], ["M6", 20.396, 7.377], ["M6", 20.396, 12.777], ["M6", 20.396, 18.177], ["M6", 20.396, 23.577], ["M6", 20.396, 28.977], ["M6", 20.396, 34.377], ["M6", 20.396, 39.777], ["M6", 20.396, 45.177], ["M6", 20.396, 50.577], ["M6", 20.396, 55.977], ["M6", 23.096, 1.977], ["M6", 23.096, 7.377], ["M6", 23.096, 12.777], ["M6", 23.096, 18.177], ["M6", 23.096, 23.577], ["M6", 23.096, 28.977], ["M6", 23.096, 34.377], ["M6", 23.096, 39.777], ["M6", 23.096, 45.177], ["M6", 23.096, 50.577], ["M6", 23.096, 55.977], ["M6", 25.796, 1.977], ["M6", 25.796, 7.377], ["M6", 25.796, 12.777], ["M6", 25.796, 18.177], ["M6", 25.796, 23.577], ["M6", 25.796, 28.977], ["M6", 25.796, 34.377], ["M6", 25.796, 39.777], ["M6", 25.796, 45.177], ["M6", 25.796, 50.577], ["M6", 25.796, 55.977], ["M6", 28.496, 1.977], ["M6", 28.496, 7.377], ["M6", 28.496, 12.777], ["M6", 28.496, 18.177], ["M6", 28.496, 23.577], ["M6", 28.496, 28.977], ["M6", 28.496, 34.377], ["M6", 28.496, 39.777], ["M6", 28.496, 45.177], ["M6", 28.496, 50.577], ["M6", 28.496, 55.977], ["M6", 31.196, 1.977], ["M6", 31.196, 7.377], ["M6", 31.196, 12.777], ["M6", 31.196, 18.177], ["M6", 31.196, 23.577], ["M6", 31.196, 28.977], ["M6", 31.196, 34.377], ["M6", 31.196, 39.777], ["M6", 31.196, 45.177], ["M6", 31.196, 50.577], ["M6", 31.196, 55.977], ["M6", 33.896, 1.977], ["M6", 33.896, 7.377], ["M6", 33.896, 12.777], ["M6", 33.896, 18.177], ["M6", 33.896, 23.577], ["M6", 33.896, 28.977], ["M6", 33.896, 34.377], ["M6", 33.896, 39.777], ["M6", 33.896, 45.177], ["M6", 33.896, 50.577], ["M6", 33.896, 55.977], ["M6", 36.596, 1.977], ["M6", 36.596, 7.377], ["M6", 36.596, 12.777], ["M6", 36.596, 18.177], ["M6", 36.596, 23.577], ["M6", 36.596, 28.977], ["M6", 36.596, 34.377], ["M6", 36.596, 39.777], ["M6", 36.596, 45.177], ["M6", 36.596, 50.577], ["M6", 36.596, 55.977], ["M6", 39.296, 1.977], ["M6", 39.296, 7.377], ["M6", 39.296, 12.777], ["M6", 39.296, 18.177], ["M6", 39.296, 23.577], ["M6", 39.296, 28.977], ["M6", 39.296, 34.377], ["M6", 39.296, 39.777], ["M6", 39.296, 45.177], ["M6", 39.296, 50.577], ["M6", 39.296, 55.977], ["M6", 41.996, 1.977], ["M6", 41.996, 7.377], ["M6", 41.996, 12.777], ["M6", 41.996, 18.177], ["M6", 41.996, 23.577], ["M6", 41.996, 28.977], ["M6", 41.996, 34.377], ["M6", 41.996, 39.777], ["M6", 41.996, 45.177], ["M6", 41.996, 50.577], ["M6", 41.996, 55.977], ["M6", 44.696, 1.977], ["M6", 44.696, 7.377], ["M6", 44.696, 12.777], ["M6", 44.696, 18.177], ["M6", 44.696, 23.577], ["M6", 44.696, 28.977], ["M6", 44.696, 34.377], ["M6", 44.696, 39.777], ["M6", 44.696, 45.177], ["M6", 44.696, 50.577], ["M6", 44.696, 55.977], ["M6", 47.396, 1.977], ["M6", 47.396, 7.377], ["M6", 47.396, 12.777], ["M6", 47.396, 18.177], ["M6", 47.396, 23.577], ["M6", 47.396, 28.977], ["M6", 47.396, 34.377], ["M6", 47.396, 39.777], ["M6", 47.396, 45.177], ["M6", 47.396, 50.577], ["M6", 47.396, 55.977], ["M6", 50.096, 1.977], ["M6", 50.096, 7.377], ["M6", 50.096, 12.777], ["M6", 50.096, 18.177], ["M6", 50.096, 23.577], ["M6", 50.096, 28.977], ["M6", 50.096, 34.377], ["M6", 50.096, 39.777], ["M6", 50.096, 45.177], ["M6", 50.096, 50.577], ["M6", 50.096, 55.977], ["M6", 52.796, 1.977], ["M6", 52.796, 7.377], ["M6", 52.796, 12.777], ["M6", 52.796, 18.177], ["M6", 52.796, 23.577], ["M6", 52.796, 28.977], ["M6", 52.796, 34.377], ["M6", 52.796, 39.777], ["M6", 52.796, 45.177], ["M6", 52.796, 50.577], ["M6", 52.796, 55.977], ["M6", 55.496, 1.977], ["M6", 55.496, 7.377], ["M6", 55.496, 12.777], ["M6", 55.496, 18.177], ["M6", 55.496, 23.577], ["M6", 55.496, 28.977], ["M6", 55.496, 34.377], ["M6", 55.496, 39.777], ["M6", 55.496, 45.177], ["M6", 55.496, 50.577], ["M6", 55.496, 55.977], ["M6", 58.196, 1.977], ["M6", 58.196, 7.377], ["M6", 58.196, 12.777], ["M6", 58.196, 18.177], ["M6", 58.196, 23.577], ["M6", 58.196, 28.977], ["M6", 58.196, 34.377], ["M6", 58.196, 39.777], ["M6", 58.196, 45.177], ["M6", 58.196, 50.577], ["M6", 58.196, 55.977], ["M6", 60.896, 1.977], ["M6", 60.896, 7.377], ["M6", 60.896, 12.777], ["M6", 60.896, 18.177], ["M6", 60.896, 23.577], ["M6", 60.896, 28.977], ["M6", 60.896, 34.377], ["M6", 60.896, 39.777], ["M6", 60.896, 45.177], ["M6", 60.896, 50.577], ["M6", 60.896, 55.977], ["M6", 63.596, 1.977], ["M6", 63.596, 7.377], ["M6", 63.596, 12.777], ["M6", 63.596, 18.177], ["M6", 63.596, 23.577], ["M6", 63.596, 28.977], ["M6", 63.596, 34.377], ["M6", 63.596, 39.777], ["M6", 63.596, 45.177], ["M6", 63.596, 50.577], ["M6", 63.596, 55.977], ["M6", 66.296, 1.977], ["M6", 66.296, 7.377], ["M6", 66.296, 12.777], ["M6", 66.296, 18.177], ["M6", 66.296, 23.577], ["M6", 66.296, 28.977], ["M6", 66.296, 34.377], ["M6", 66.296, 39.777], ["M6", 66.296, 45.177], ["M6", 66.296, 50.577], ["M6", 66.296, 55.977], ["M6", 68.996, 1.977], ["M6", 68.996, 7.377], ["M6", 68.996, 12.777], ["M6", 68.996, 18.177], ["M6", 68.996, 23.577], ["M6", 68.996, 28.977], ["M6", 68.996, 34.377], ["M6", 68.996, 39.777], ["M6", 68.996, 45.177], ["M6", 68.996, 50.577], ["M6", 68.996, 55.977], ["M6", 71.696, 1.977], ["M6", 71.696, 7.377], ["M6", 71.696, 12.777], ["M6", 71.696, 18.177], ["M6", 71.696, 23.577], ["M6", 71.696, 28.977], ["M6", 71.696, 34.377], ["M6", 71.696, 39.777], ["M6", 71.696, 45.177], ["M6", 71.696, 50.577], ["M6", 71.696, 55.977], ["M6", 74.396, 1.977], ["M6", 74.396, 7.377], ["M6", 74.396, 12.777], ["M6", 74.396, 18.177], ["M6", 74.396, 23.577], ["M6", 74.396, 28.977], ["M6", 74.396, 34.377], ["M6", 74.396, 39.777], ["M6", 74.396, 45.177], ["M6", 74.396, 50.577], ["M6", 74.396, 55.977], ["M6", 77.096, 1.977], ["M6", 77.096, 7.377], ["M6", 77.096, 12.777], ["M6", 77.096, 18.177], ["M6", 77.096, 23.577], ["M6", 77.096, 28.977], ["M6", 77.096, 34.377], ["M6", 77.096, 39.777], ["M6", 77.096, 45.177], ["M6", 77.096, 50.577], ["M6", 77.096, 55.977], ["M6", 79.796, 1.977], ["M6", 79.796, 7.377], ["M6", 79.796, 12.777], ["M6", 79.796, 18.177], ["M6", 79.796, 23.577], ["M6", 79.796, 28.977], ["M6", 79.796, 34.377], ["M6", 79.796, 39.777], ["M6", 79.796, 45.177], ["M6", 79.796, 50.577], ["M6", 79.796, 55.977], ["M6", 82.496, 1.977], ["M6", 82.496, 7.377], ["M6", 82.496, 12.777], ["M6", 82.496, 18.177], ["M6", 82.496, 23.577], ["M6", 82.496, 28.977], ["M6", 82.496, 34.377], ["M6", 82.496, 39.777], ["M6", 82.496, 45.177], ["M6", 82.496, 50.577], ["M6", 82.496, 55.977], ["M6", 85.196, 1.977], ["M6", 85.196, 7.377], ["M6", 85.196, 12.777], ["M6", 85.196, 18.177], ["M6", 85.196, 23.577], ["M6", 85.196, 28.977], ["M6", 85.196, 34.377], ["M6", 85.196, 39.777], ["M6", 85.196, 45.177], ["M6", 85.196, 50.577], ["M6", 85.196, 55.977], ["M6", 87.896, 1.977], ["M6", 87.896, 7.377], ["M6", 87.896, 12.777], ["M6", 87.896, 18.177], ["M6", 87.896, 23.577], ["M6", 87.896, 28.977], ["M6", 87.896, 34.377], ["M6", 87.896, 39.777], ["M6", 87.896, 45.177], ["M6", 87.896, 50.577], ["M6", 87.896, 55.977]]
sources.VSS = [["M6", 3.300, 1.593], ["M6", 3.300, 6.993], ["M6", 3.300, 12.393], ["M6", 3.300, 17.793], ["M6", 3.300, 23.193], ["M6", 3.300, 28.593], ["M6", 3.300, 33.993], ["M6", 3.300, 39.393], ["M6", 3.300, 44.793], ["M6", 3.300, 50.193], ["M6", 3.300, 55.593], ["M6", 6.000, 1.593], ["M6", 6.000, 6.993], ["M6", 6.000, 12.393], ["M6", 6.000, 17.793], ["M6", 6.000, 23.193], ["M6", 6.000, 28.593], ["M6", 6.000, 33.993], ["M6", 6.000, 39.393], ["M6", 6.000, 44.793], ["M6", 6.000, 50.193], ["M6", 6.000, 55.593], ["M6", 8.700, 1.593], ["M6", 8.700, 6.993], ["M6", 8.700, 12.393], ["M6", 8.700, 17.793], ["M6", 8.700, 23.193], ["M6", 8.700, 28.593], ["M6", 8.700, 33.993], ["M6", 8.700, 39.393], ["M6", 8.700, 44.793], ["M6", 8.700, 50.193], ["M6", 8.700, 55.593], ["M6", 11.400, 1.593], ["M6", 11.400, 6.993], ["M6", 11.400, 12.393], ["M6", 11.400, 17.793], ["M6", 11.400, 23.193], ["M6", 11.400, 28.593], ["M6", 11.400, 33.993], ["M6", 11.400, 39.393], ["M6", 11.400, 44.793], ["M6", 11.400, 50.193], ["M6", 11.400, 55.593], ["M6", 14.100, 1.593], ["M6", 14.100, 6.993], ["M6", 14.100, 12.393], ["M6", 14.100, 17.793], ["M6", 14.100, 23.193], ["M6", 14.100, 28.593], ["M6", 14.100, 33.993], ["M6", 14.100, 39.393], ["M6", 14.100, 44.793], ["M6", 14.100, 50.193], ["M6", 14.100, 55.593], ["M6", 16.800, 1.593], ["M6", 16.800, 6.993], ["M6", 16.800, 12.393], ["M6", 16.800, 17.793], ["M6", 16.800, 23.193], ["M6", 16.800, 28.593], ["M6", 16.800, 33.993], ["M6", 16.800, 39.393], ["M6", 16.800, 44.793], ["M6", 16.800, 50.193], ["M6", 16.800, 55.593], ["M6", 19.500, 1.593], ["M6", 19.500, 6.993], ["M6", 19.500, 12.393], ["M6", 19.500, 17.793], ["M6", 19.500, 23.193], ["M6", 19.500, 28.593], ["M6", 19.500, 33.993], ["M6", 19.500, 39.393], ["M6", 19.500, 44.793], ["M6", 19.500, 50.193], ["M6", 19.500, 55.593], ["M6", 22.200, 1.593], ["M6", 22.200, 6.993], ["M6", 22.200, 12.393], ["M6", 22.200, 17.793], ["M6", 22.200, 23.193], ["M6", 22.200, 28.593], ["M6", 22.200, 33.993], ["M6", 22.200, 39.393], ["M6", 22.200, 44.793], ["M6", 22.200, 50.193], ["M6", 22.200, 55.593], ["M6", 24.900, 1.593], ["M6", 24.900, 6.993], ["M6", 24.900, 12.393], ["M6", 24.900, 17.793], ["M6", 24.900, 23.193], ["M6", 24.900, 28.593], ["M6", 24.900, 33.993], ["M6", 24.900, 39.393], ["M6", 24.900, 44.793], ["M6", 24.900, 50.193], ["M6", 24.900, 55.593], ["M6", 27.600, 1.593], ["M6", 27.600, 6.993], ["M6", 27.600, 12.393], ["M6", 27.600, 17.793], ["M6", 27.600, 23.193], ["M6", 27.600, 28.593], ["M6", 27.600, 33.993], ["M6", 27.600, 39.393], ["M6", 27.600, 44.793], ["M6", 27.600, 50.193], ["M6", 27.600, 55.593], ["M6", 30.300, 1.593], ["M6", 30.300, 6.993], ["M6", 30.300, 12.393], ["M6", 30.300, 17.793], ["M6", 30.300, 23.193], ["M6", 30.300, 28.593], ["M6", 30.300, 33.993], ["M6", 30.300, 39.393], ["M6", 30.300, 44.793], ["M6", 30.300, 50.193], ["M6", 30.300, 55.593], ["M6", 33.000, 1.593], ["M6", 33.000, 6.993], ["M6", 33.000, 12.393], ["M6", 33.000, 17.793], ["M6", 33.000, 23.193], ["M6", 33.000, 28.593], ["M6", 33.000, 33.993], ["M6", 33.000, 39.393], ["M6", 33.000, 44.793], ["M6", 33.000, 50.193], ["M6", 33.000, 55.593], ["M6", 35.700, 1.593], ["M6", 35.700, 6.993], ["M6", 35.700, 12.393], ["M6", 35.700, 17.793], ["M6", 35.700, 23.193], ["M6", 35.700, 28.593], ["M6", 35.700, 33.993], ["M6", 35.700, 39.393], ["M6", 35.700, 44.793], ["M6", 35.700, 50.193], ["M6", 35.700, 55.593], ["M6", 38.400, 1.593], ["M6", 38.400, 6.993], ["M6", 38.400, 12.393], ["M6", 38.400, 17.793], ["M6", 38.400, 23.193], ["M6", 38.400, 28.593], ["M6", 38.400, 33.993], ["M6", 38.400, 39.393], ["M6", 38.400, 44.793], ["M6", 38.400, 50.193], ["M6", 38.400, 55.593], ["M6", 41.100, 1.593], ["M6", 41.100, 6.993], ["M6", 41.100, 12.393], ["M6", 41.100, 17.793], ["M6", 41.100, 23.193], ["M6", 41.100, 28.593], ["M6", 41.100, 33.993], ["M6", 41.100, 39.393], ["M6", 41.100, 44.793], ["M6", 41.100, 50.193], ["M6", 41.100, 55.593], ["M6", 43.800, 1.593], ["M6", 43.800, 6.993], ["M6", 43.800, 12.393], ["M6", 43.800, 17.793], ["M6", 43.800, 23.193], ["M6", 43.800, 28.593], ["M6", 43.800, 33.993], ["M6", 43.800, 39.393], ["M6", 43.800, 44.793], ["M6", 43.800, 50.193], ["M6", 43.800, 55.593], ["M6", 46.500, 1.593], ["M6", 46.500, 6.993], ["M6", 46.500, 12.393], ["M6", 46.500, 17.793], ["M6", 46.500, 23.193], ["M6", 46.500, 28.593], ["M6", 46.500, 33.993], ["M6", 46.500, 39.393], ["M6", 46.500, 44.793], ["M6", 46.500, 50.193], ["M6", 46.500, 55.593], ["M6", 49.200, 1.593], ["M6", 49.200, 6.993], ["M6", 49.200, 12.393], ["M6", 49.200, 17.793], ["M6", 49.200, 23.193], ["M6", 49.200, 28.593], ["M6", 49.200, 33.993], ["M6", 49.200, 39.393], ["M6", 49.200, 44.793], ["M6", 49.200, 50.193], ["M6", 49.200, 55.593], ["M6", 51.900, 1.593], ["M6", 51.900, 6.993], ["M6", 51.900, 12.393], ["M6", 51.900, 17.793], ["M6", 51.900, 23.193], ["M6", 51.900, 28.593], ["M6", 51.900, 33.993], ["M6", 51.900, 39.393], ["M6", 51.900, 44.793], ["M6", 51.900, 50.193], ["M6", 51.900, 55.593], ["M6", 54.600, 1.593], ["M6", 54.600, 6.993], ["M6", 54.600, 12.393], ["M6", 54.600, 17.793], ["M6", 54.600, 23.193], ["M6", 54.600, 28.593], ["M6", 54.600, 33.993], ["M6", 54.600, 39.393], ["M6", 54.600, 44.793], ["M6", 54.600, 50.193], ["M6", 54.600, 55.593], ["M6", 57.300, 1.593], ["M6", 57.300, 6.993], ["M6", 57.300, 12.393], ["M6", 57.300, 17.793], ["M6", 57.300, 23.193], ["M6", 57.300, 28.593], ["M6", 57.300, 33.993], ["M6", 57.300, 39.393], ["M6", 57.300, 44.793], ["M6", 57.300, 50.193], ["M6", 57.300, 55.593], ["M6", 60.000, 1.593], ["M6", 60.000, 6.993], ["M6", 60.000, 12.393], ["M6", 60.000, 17.793], ["M6", 60.000, 23.193], ["M6", 60.000, 28.593], ["M6", 60.000, 33.993], ["M6", 60.000, 39.393], ["M6", 60.000, 44.793], ["M6", 60.000, 50.193], ["M6", 60.000, 55.593], ["M6", 62.700, 1.593], ["M6", 62.700, 6.993], ["M6", 62.700, 12.393], ["M6", 62.700, 17.793], ["M6", 62.700, 23.193], ["M6", 62.700, 28.593], ["M6", 62.700, 33.993], ["M6", 62.700, 39.393], ["M6", 62.700, 44.793], ["M6", 62.700, 50.193], ["M6", 62.700, 55.593], ["M6", 65.400, 1.593], ["M6", 65.400, 6.993], ["M6", 65.400, 12.393], ["M6", 65.400, 17.793], ["M6", 65.400, 23.193], ["M6", 65.400, 28.593], ["M6", 65.400, 33.993], ["M6", 65.400, 39.393], ["M6", 65.400, 44.793], ["M6", 65.400, 50.193], ["M6", 65.400, 55.593], ["M6", 68.100, 1.593], ["M6", 68.100, 6.993], ["M6", 68.100, 12.393], ["M6", 68.100, 17.793], ["M6", 68.100, 23.193], ["M6", 68.100, 28.593], ["M6", 68.100, 33.993], ["M6", 68.100, 39.393], ["M6", 68.100, 44.793], ["M6", 68.100, 50.193], ["M6", 68.100, 55.593], ["M6", 70.800, 1.593], ["M6", 70.800, 6.993], ["M6", 70.800, 12.393], ["M6", 70.800, 17.793], ["M6", 70.800, 23.193], ["M6", 70.800, 28.593], ["M6", 70.800, 33.993], ["M6", 70.800, 39.393], ["M6", 70.800, 44.793], ["M6", 70.800, 50.193], ["M6", 70.800, 55.593], ["M6", 73.500, 1.593], ["M6", 73.500, 6.993], ["M6", 73.500, 12.393], ["M6", 73.500, 17.793], ["M6", 73.500, 23.193], ["M6", 73.500, 28.593], ["M6", 73.500, 33.993], ["M6", 73.500, 39.393], ["M6", 73.500, 44.793], ["M6", 73.500, 50.193], ["M6", 73.500, 55.593], ["M6", 76.200, 1.593], ["M6", 76.200, 6.993], ["M6", 76.200, 12.393], ["M6", 76.200, 17.793], ["M6", 76.200, 23.193], ["M6", 76.200, 28.593], ["M6", 76.200, 33.993], ["M6", 76.200, 39.393], ["M6", 76.200, 44.793], ["M6", 76.200, 50.193], ["M6", 76.200, 55.593], ["M6", 78.900, 1.593], ["M6", 78.900, 6.993], ["M6", 78.900, 12.393], ["M6", 78.900, 17.793], ["M6", 78.900, 23.193], ["M6", 78.900, 28.593], ["M6", 78.900, 33.993], ["M6", 78.900, 39.393], ["M6", 78.900, 44.793], ["M6", 78.900, 50.193], ["M6", 78.900, 55.593], ["M6", 81.600, 1.593], ["M6", 81.600, 6.993], ["M6", 81.600, 12.393], ["M6", 81.600, 17.793], ["M6", 81.600, 23.193], ["M6", 81.600, 28.593], ["M6", 81.600, 33.993], ["M6", 81.600, 39.393], ["M6", 81.600, 44.793], ["M6", 81.600, 50.193], ["M6", 81.600, 55.593], ["M6", 84.300, 1.593], ["M6", 84.300, 6.993], ["M6", 84.300, 12.393], ["M6", 84.300, 17.793], ["M6", 84.300, 23.193], ["M6", 84.300, 28.593], ["M6", 84.300, 33.993], ["M6", 84.300, 39.393], ["M6", 84.300, 44.793], ["M6", 84.300, 50.193], ["M6", 84.300, 55.593], ["M6", 87.000, 1.593], ["M6", 87.000, 6.993], ["M6", 87.000, 12.393], ["M6", 87.000, 17.793], ["M6", 87.000, 23.193], ["M6", 87.000, 28.593], ["M6", 87.000, 33.993], ["M6", 87.000, 39.393], ["M6", 87.000, 44.793], ["M6", 87.000, 50.193], ["M6", 87.000, 55.593], ["M6", 89.480, 1.593], ["M6", 89.480, 6.993], ["M6", 89.480, 12.393], ["M6", 89.480, 17.793], ["M6", 89.480, 23.193], ["M6", 89.480, 28.593], ["M6", 89.480, 33.993], ["M6", 89.480, 39.393], ["M6", 89.480, 44.793], ["M6", 89.480, 50.193], ["M6", 89.480, 55.593]]
